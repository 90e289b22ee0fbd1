// Insert engine: from the learn queue head through the CAM into the table
//
// The queue head enters the CAM as soon as an entry is free, and takes its
// slot at once when the queue knows one of its free ways to be still empty
// and that way's bank was free a cycle before.
// Other inserts pass a key and a hash stage into the claim slot, which asks
// each cycle for a verify read of the least-loaded way of its mask whose bank
// is free and whose slot no other entry has reserved. A write register offers
// the entries that hold a slot in turn for their table write.
module fdb_insert_engine
  import fdb_pkg::*;
#(
  parameter int CAM_DEPTH = 16,
  localparam int CAM_AW = $clog2(CAM_DEPTH)
)
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_en,

  // Learn queue head
  input  logic                         head_valid,
  input  logic [KEY_W-1:0]             head_key,
  input  logic [WAYS-1:0]              head_mask,
  input  logic [WAYS-1:0]              head_exact,
  input  logic [WAYS-1:0][INDEX_W-1:0] head_index,
  output logic                         head_pop,

  // Pending CAM
  output logic                         cam_alloc,
  output logic                         alloc_slot,
  output logic                         alloc_exact,
  output logic [ID_W-1:0]              alloc_id,
  input  logic                         free_valid,
  input  logic [CAM_AW-1:0]            free_entry,
  input  logic                         reclaim_valid,
  input  logic [CAM_AW-1:0]            reclaim_entry,
  output logic                         reclaim_load,
  output logic [CAM_AW-1:0]            slot_entry,
  output logic [WAYS-1:0][INDEX_W-1:0] load_index,
  input  logic [WAYS-1:0]              load_conflict,
  output logic [WAYS-1:0][INDEX_W-1:0] held_index,
  input  logic [WAYS-1:0]              held_conflict,
  input  logic [WAYS-1:0]              head_conflict,
  output logic                         claim_done,
  output logic [ID_W-1:0]              claim_id,
  input  logic                         write_valid,
  input  logic [ID_W-1:0]              write_id,
  output logic                         write_done,
  output logic                         select_reclaim,
  input  logic [KEY_W-1:0]             reclaim_key,
  input  logic [WAYS-1:0]              reclaim_mask,
  input  logic [KEY_W-1:0]             candidate_key,
  input  logic [RESULT_W-1:0]          candidate_result,
  input  logic                         verify_failed,

  // Bank arbiter
  input  logic [BANKS-1:0]             bank_free,
  output logic                         ins_rd_req,
  output logic [ID_W-1:0]              ins_rd_id,
  input  logic                         ins_rd_gnt,
  output logic                         ins_wr_req,
  output logic [ID_W-1:0]              ins_wr_id,
  output logic [ENTRY_W-1:0]           ins_wr_entry,
  input  logic                         ins_wr_gnt,
  input  logic                         tw_q_valid,
  input  logic [1:0]                   tw_q_requester,
  input  logic [ENTRY_W-1:0]           tw_q_entry,

  // Aged deletes from the sweeper
  input  logic                         aged_delete,
  input  logic [2:0]                   aged_way,

  // Events
  output logic                         insert_done,
  output logic                         bucket_full
);

  localparam int WAY_LSB = ID_W - 3;
  localparam int COUNT_W = $clog2(2 * WORDS + 1);
  localparam logic [COUNT_W-1:0] COUNT_MAX = COUNT_W'(2 * WORDS);
  localparam int PAIRS = WAYS * (WAYS - 1) / 2;

  logic                         key_valid;
  logic [CAM_AW-1:0]            key_entry;
  logic [KEY_W-1:0]             key_value;
  logic [WAYS-1:0]              key_mask;
  logic                         hash_valid;
  logic [CAM_AW-1:0]            hash_entry;
  logic [WAYS-1:0][INDEX_W-1:0] hash_stage_index;
  logic [WAYS-1:0]              hash_mask;
  logic                         slot_held;
  logic [WAYS-1:0]              slot_mask;
  logic [WAYS-1:0]              conflict_q;
  logic [WAYS-1:0]              head_claim_conflict;
  logic [WAYS-1:0]              head_conflict_q;
  logic [WAYS-1:0]              claim_on_head_q;
  logic [WAYS-1:0]              head_way_free;
  logic [WAYS-1:0]              head_bank_free_q;
  logic [WAYS-1:0]              exact_available;
  logic [WAYS-1:0]              exact_ready;
  logic [WAYS-1:0]              exact_choice;
  logic [WAYS-1:0]              exact_winner;
  logic                         bank_wait;
  logic                         hold_head;
  logic [1:0]                   bank_wait_cycles;

  logic                         slot_take;
  logic                         hash_take;
  logic                         key_free;
  logic                         flush;
  logic                         claim_granted_q;
  logic                         write_granted_q;
  logic [2:0]                   write_way_q;

  logic                         admit;
  logic                         drop_empty;
  logic                         cpu_store;
  logic                         foreign_write;
  logic                         foreign_write_q;
  logic                         claim_allowed;
  logic [WAYS-1:0][INDEX_W-1:0] hash_index;

  logic                         write_load;
  logic                         write_held;
  logic                         write_loaded_q;
  logic                         write_live;
  logic [ID_W-1:0]              write_slot;
  logic [KEY_W-1:0]             write_key;
  logic [RESULT_W-1:0]          write_result;

  logic [WAYS-1:0]              way_free;
  logic [WAYS-1:0]              available;
  logic [WAYS-1:0]              winner;

  logic [COUNT_W-1:0]           occupancy [WAYS];
  logic [PAIRS-1:0]             lower_preferred;

  logic                         hash_enable;
  logic                         hash_clk;
  logic                         slot_enable;
  logic                         slot_clk;
  logic                         preference_update;
  logic                         preference_enable;
  logic                         preference_clk;

  // Writes that may cancel or re-verify an insert, one cycle after the grant.
  // The CAM acts on them a cycle later still, so we hold claims and writes
  // over both cycles, and a CPU store drops the claim pipeline when the CAM
  // sends its entries back to claiming.
  assign cpu_store = tw_q_valid && tw_q_requester == 2'(REQ_CPU) && tw_q_entry[E_VALID];
  assign foreign_write = tw_q_valid && tw_q_requester != 2'(REQ_INSERT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
      foreign_write_q <= 1'b0;
    end else begin
      flush <= cpu_store;
      foreign_write_q <= foreign_write;
    end
  end

  // Claim pipeline moves, all decided from flops
  assign slot_take = (!slot_held || claim_granted_q) && hash_valid;
  assign hash_take = (!hash_valid || slot_take) && key_valid;
  assign key_free = !key_valid || hash_take;

  // The queue head enters the CAM whenever an entry is free, unless it waits
  // for the bank of an exact way. It goes straight into the key stage when
  // that is free and no older entry waits to claim; otherwise it waits in the
  // CAM, and the key stage loads the waiting entries through the CAM's
  // read-out.
  assign select_reclaim = reclaim_valid && key_free && !flush;
  assign reclaim_load = select_reclaim;
  assign admit = head_valid && free_valid && head_mask != '0 && !hold_head;
  assign alloc_slot = key_free && !reclaim_valid && !flush;

  // An empty mask fails at once, but not in a cycle with a verify failure,
  // so that bucket_full carries at most one failure.
  assign drop_empty = head_valid && head_mask == '0 && !verify_failed;
  assign head_pop = admit || drop_empty;
  assign cam_alloc = admit;

  // Slot on allocation
  // The head's exact ways are empty now, so the least-loaded one that no
  // entry holds becomes its slot without a verify read. The CAM compares its
  // reservations with the head's buckets a cycle ahead, and we add the claim
  // of that cycle, so that the decision starts from flops. A claim granted in
  // the cycle before the allocation is not a reservation yet, so we also
  // register which way that claim's slot would share with the head. A
  // reservation released in between only keeps its way out for a cycle. The
  // claim slot makes no claim in a cycle with such an allocation, so that
  // the two never take the same slot.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      head_claim_conflict[way] = claim_done && claim_id[ID_W-1:WAY_LSB] == 3'(way)
                              && claim_id[INDEX_W-1:0] == head_index[way];
    end
  end

  always_ff @(posedge clk) begin
    head_conflict_q <= head_conflict | head_claim_conflict;
    for (int way = 0; way < WAYS; way++) begin
      claim_on_head_q[way] <= winner[way] && held_index[way] == head_index[way];
    end
  end

  assign exact_available = head_exact & ~head_conflict_q & ~({WAYS{claim_done}} & claim_on_head_q);

  // The held slot is written only when its bank is free, so the head takes
  // an exact way whose bank was free in the cycle before. When none was, it
  // waits in the queue for up to three cycles with a CAM entry free, which
  // keeps the learn latency, and then takes the least-loaded exact way. So a
  // stream that reads one bank in every cycle does not gather the inserts on
  // that bank.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic [INDEX_W-1:0] index;
      index = head_index[way];
      head_way_free[way] = index[INDEX_W-1] ? bank_free[2*way+1] : bank_free[2*way];
    end
  end

  always_ff @(posedge clk) begin
    head_bank_free_q <= head_way_free;
  end

  assign exact_ready = exact_available & head_bank_free_q;
  assign bank_wait = exact_available != '0 && exact_ready == '0;
  assign hold_head = bank_wait && bank_wait_cycles != 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_wait_cycles <= '0;
    end else if (!bank_wait) begin
      bank_wait_cycles <= '0;
    end else if (free_valid && bank_wait_cycles != 2'd3) begin
      bank_wait_cycles <= bank_wait_cycles + 1'b1;
    end
  end

  assign exact_choice = exact_ready != '0 ? exact_ready : exact_available;
  assign exact_winner = least_loaded(exact_choice, lower_preferred);
  assign alloc_exact = admit && exact_available != '0;

  always_comb begin
    alloc_id = '0;
    for (int way = 0; way < WAYS; way++) begin
      alloc_id = alloc_id | ({ID_W{exact_winner[way]}} & {3'(way), head_index[way]});
    end
  end

  // Key stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
    end else if (flush) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= select_reclaim || (admit && alloc_slot && !alloc_exact) || (key_valid && !hash_take);
    end
  end

  always_ff @(posedge clk) begin
    if (select_reclaim) begin
      key_entry <= reclaim_entry;
      key_value <= reclaim_key;
      key_mask <= reclaim_mask;
    end else if (admit && alloc_slot && !alloc_exact) begin
      key_entry <= free_entry;
      key_value <= head_key;
      key_mask <= head_mask;
    end
  end

  // Hash stage
  fdb_hash u_hash (
    .key   (key_value),
    .index (hash_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else if (flush) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= hash_take || (hash_valid && !slot_take);
    end
  end

  assign hash_enable = hash_take;

  fdb_clock_gate u_hash_gate (
    .clk     (clk),
    .en      (hash_enable),
    .test_en (test_en),
    .gclk    (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_entry <= key_entry;
    hash_stage_index <= hash_index;
    hash_mask <= key_mask;
  end

  // Claim slot. The CAM compares the reserved slots with both indices that
  // the slot may hold next cycle, the one it loads and the one it holds, and
  // we add the claim and the allocation that become reservations in this
  // cycle, so that conflict_q is exact apart from releases. The slot's move
  // only selects between the two results, so that it does not pass the
  // compares.
  function automatic logic [WAYS-1:0] taken_at(input logic [WAYS-1:0][INDEX_W-1:0] index);
    for (int way = 0; way < WAYS; way++) begin
      taken_at[way] = (claim_done && claim_id[ID_W-1:WAY_LSB] == 3'(way)
                       && claim_id[INDEX_W-1:0] == index[way])
                   || (alloc_exact && alloc_id[ID_W-1:WAY_LSB] == 3'(way)
                       && alloc_id[INDEX_W-1:0] == index[way]);
    end
  endfunction

  assign load_index = hash_stage_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_held <= 1'b0;
    end else if (flush) begin
      slot_held <= 1'b0;
    end else begin
      slot_held <= slot_take || (slot_held && !claim_granted_q);
    end
  end

  always_ff @(posedge clk) begin
    conflict_q <= slot_take ? load_conflict | taken_at(hash_stage_index)
                            : held_conflict | taken_at(held_index);
  end

  assign slot_enable = slot_take;

  fdb_clock_gate u_slot_gate (
    .clk     (clk),
    .en      (slot_enable),
    .test_en (test_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_entry <= hash_entry;
    held_index <= hash_stage_index;
    slot_mask <= hash_mask;
  end

  // Verify read claim. A claim of an entry that a CPU store cancels is
  // harmless: the CAM ignores its claim_done once the entry has left SLOT,
  // and the entry cannot reach VERIFY again before the read data returns.
  assign claim_allowed = slot_held && !claim_granted_q && !flush && !alloc_exact;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic [INDEX_W-1:0] index;
      index = held_index[way];
      way_free[way] = index[INDEX_W-1] ? bank_free[2*way+1] : bank_free[2*way];
      available[way] = slot_mask[way] && !conflict_q[way] && way_free[way];
    end
  end

  // Position of the pair of ways low < high in lower_preferred
  function automatic int pair(input int low, input int high);
    pair = low * (2 * WAYS - low - 1) / 2 + high - low - 1;
  endfunction

  // Least-loaded of the candidate ways by the precomputed order
  function automatic logic [WAYS-1:0] least_loaded(input logic [WAYS-1:0] candidates,
                                                   input logic [PAIRS-1:0] preferred);
    for (int way = 0; way < WAYS; way++) begin
      least_loaded[way] = candidates[way];
      for (int other = 0; other < WAYS; other++) begin
        if (other > way && candidates[other] && !preferred[pair(way, other)]) begin
          least_loaded[way] = 1'b0;
        end
        if (other < way && candidates[other] && preferred[pair(other, way)]) begin
          least_loaded[way] = 1'b0;
        end
      end
    end
  endfunction

  // The order is precomputed, so that only this select follows bank_free.
  assign winner = least_loaded(available, lower_preferred);

  always_comb begin
    ins_rd_req = claim_allowed && |available;
    ins_rd_id = '0;
    for (int way = 0; way < WAYS; way++) begin
      ins_rd_id = ins_rd_id | ({ID_W{winner[way]}} & {3'(way), held_index[way]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_granted_q <= 1'b0;
    end else begin
      claim_granted_q <= ins_rd_gnt;
    end
  end

  always_ff @(posedge clk) begin
    claim_id <= ins_rd_id;
  end

  assign claim_done = claim_granted_q;

  // Write register
  // It takes a new entry from the CAM's write candidate whenever the read-out
  // is not busy with a reclaim. write_live follows the same rule as in the
  // CAM, so that both agree on which entry is offered.
  assign write_load = write_valid && !select_reclaim;
  assign write_live = write_held && !(write_granted_q && !write_loaded_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_held <= 1'b0;
      write_loaded_q <= 1'b0;
    end else begin
      write_held <= write_load || (write_live && !foreign_write_q);
      write_loaded_q <= write_load;
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_slot <= write_id;
      write_key <= candidate_key;
      write_result <= candidate_result;
    end
  end

  assign ins_wr_req = write_live && !foreign_write && !foreign_write_q
                   && bank_free[write_slot[ID_W-1:INDEX_W-1]];
  assign ins_wr_id = write_slot;
  assign ins_wr_entry = {1'b0, 1'b1, write_result, write_key};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_granted_q <= 1'b0;
    end else begin
      write_granted_q <= ins_wr_gnt;
    end
  end

  always_ff @(posedge clk) begin
    write_way_q <= ins_wr_id[ID_W-1:WAY_LSB];
  end

  assign write_done = write_granted_q;
  assign insert_done = write_granted_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket_full <= 1'b0;
    end else begin
      bucket_full <= verify_failed || drop_empty;
    end
  end

  // Way occupancy: inserts count up, aged deletes count down
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int way = 0; way < WAYS; way++) begin
        occupancy[way] <= '0;
      end
    end else begin
      for (int way = 0; way < WAYS; way++) begin
        if (write_granted_q && write_way_q == 3'(way)
            && !(aged_delete && aged_way == 3'(way))) begin
          if (occupancy[way] != COUNT_MAX) begin
            occupancy[way] <= occupancy[way] + 1'b1;
          end
        end else if (aged_delete && aged_way == 3'(way)
                     && !(write_granted_q && write_way_q == 3'(way))) begin
          if (occupancy[way] != '0) begin
            occupancy[way] <= occupancy[way] - 1'b1;
          end
        end
      end
    end
  end

  // Preference order, one cycle behind the counters; a tie goes to the lower
  // way. The order can only change in the cycle after a counter has moved,
  // so its gate opens on a registered copy of the counters' load condition,
  // and during the reset.
  always_ff @(posedge clk) begin
    preference_update <= !rst_n || write_granted_q || aged_delete;
  end

  assign preference_enable = preference_update || !rst_n;

  fdb_clock_gate u_preference_gate (
    .clk     (clk),
    .en      (preference_enable),
    .test_en (test_en),
    .gclk    (preference_clk)
  );

  always_ff @(posedge preference_clk) begin
    for (int low = 0; low < WAYS; low++) begin
      for (int high = 0; high < WAYS; high++) begin
        if (high > low) begin
          lower_preferred[pair(low, high)] <= occupancy[low] <= occupancy[high];
        end
      end
    end
  end

endmodule
