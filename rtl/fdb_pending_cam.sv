// Pending-insert CAM: inserts between the learn queue and the table
//
// Each entry holds one insert (key, result, free-way mask, slot) and its
// state, which the insert engine drives. Lookups see an insert only while it
// holds a slot known to be empty (WRITE), and the duplicate filter sees it
// from allocation to release. The CAM itself applies the verify read data
// and the table writes of other units, each one cycle after a registered
// compare.
module fdb_pending_cam
  import fdb_pkg::*;
#(
  parameter int CAM_DEPTH = 16,
  localparam int CAM_AW = $clog2(CAM_DEPTH)
)
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_en,

  // Lookup probe in L1, answer a cycle later
  input  logic                         l1_valid,
  input  logic [KEY_W-1:0]             l1_key,
  output logic                         cam_hit,
  output logic [RESULT_W-1:0]          cam_result,

  // Learn check in L6
  input  logic [KEY_W-1:0]             l6_key,
  output logic                         cam_l6_match,

  // Table writes, one cycle after the grant
  input  logic                         tw_q_valid,
  input  logic [1:0]                   tw_q_requester,
  input  logic [ID_W-1:0]              tw_q_id,
  input  logic [ENTRY_W-1:0]           tw_q_entry,

  // Verify read data
  input  logic                         bg_rsp_valid,
  input  logic [1:0]                   bg_rsp_requester,
  input  logic [ID_W-1:0]              bg_rsp_id,
  input  logic [ENTRY_W-1:0]           bg_rsp_entry,
  input  logic                         bg_rsp_uncorrectable,

  // Insert engine: allocation and claim slot
  input  logic                         alloc,
  input  logic                         alloc_slot,
  input  logic [KEY_W-1:0]             alloc_key,
  input  logic [RESULT_W-1:0]          alloc_result,
  input  logic [WAYS-1:0]              alloc_mask,
  input  logic                         alloc_exact,
  input  logic [ID_W-1:0]              alloc_id,
  output logic                         free_valid,
  output logic [CAM_AW-1:0]            free_entry,
  output logic                         reclaim_valid,
  output logic [CAM_AW-1:0]            reclaim_entry,
  input  logic                         reclaim_load,
  input  logic [CAM_AW-1:0]            slot_entry,
  input  logic [WAYS-1:0][INDEX_W-1:0] load_index,
  output logic [WAYS-1:0]              load_conflict,
  input  logic [WAYS-1:0][INDEX_W-1:0] held_index,
  output logic [WAYS-1:0]              held_conflict,
  input  logic [WAYS-1:0][INDEX_W-1:0] head_index,
  output logic [WAYS-1:0]              head_conflict,
  input  logic                         claim_done,
  input  logic [ID_W-1:0]              claim_id,

  // Insert engine: table write
  output logic                         write_valid,
  output logic [ID_W-1:0]              write_id,
  input  logic                         write_done,
  input  logic                         select_reclaim,
  output logic [KEY_W-1:0]             reclaim_key,
  output logic [WAYS-1:0]              reclaim_mask,
  output logic [KEY_W-1:0]             candidate_key,
  output logic [RESULT_W-1:0]          candidate_result,
  output logic                         verify_failed,

  output logic [4:0]                   cam_level
);

  localparam logic [2:0] FREE   = 3'd0;
  localparam logic [2:0] CLAIM  = 3'd1;
  localparam logic [2:0] SLOT   = 3'd2;
  localparam logic [2:0] VERIFY = 3'd3;
  localparam logic [2:0] WRITE  = 3'd4;

  localparam int WAY_LSB = ID_W - 3;

  // An entry is offered for its table write from the fourth cycle in which
  // lookups see it. The write is granted a cycle later at the earliest and
  // the entry freed two cycles after that, so that a lookup that probed just
  // before still finds the entry for its learn check in L6.
  localparam int SETTLE = 3;

  logic [2:0]          state [CAM_DEPTH];
  logic [2:0]          state_next [CAM_DEPTH];

  // The entry fields are packed arrays, so that synthesis keeps them as flops
  // under each entry's own gates. An unpacked array would become a memory,
  // and memory mapping needs a single write clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [CAM_DEPTH-1:0][KEY_W-1:0]    entry_key;
  logic [CAM_DEPTH-1:0][RESULT_W-1:0] entry_result;
  logic [CAM_DEPTH-1:0][WAYS-1:0]     entry_mask;
  logic [CAM_DEPTH-1:0][ID_W-1:0]     entry_id;
  /* verilator lint_on MULTIDRIVEN */

  logic [CAM_DEPTH-1:0] busy;
  logic [CAM_DEPTH-1:0] reserved;
  logic [CAM_DEPTH-1:0] verifying;
  logic [CAM_DEPTH-1:0] holding;
  logic [CAM_DEPTH-1:0] id_written;
  logic [CAM_DEPTH-1:0] key_stored;
  logic [CAM_DEPTH-1:0] visible;
  logic [CAM_DEPTH-1:0] cancel_q;
  logic [CAM_DEPTH-1:0] reverify_q;
  logic [CAM_DEPTH-1:0] overwrite_q;
  logic [CAM_DEPTH-1:0] verify_match_q;
  logic [CAM_DEPTH-1:0] verify_hit;
  logic [CAM_DEPTH-1:0] verify_full;
  logic [CAM_DEPTH-1:0] alloc_here;
  logic [CAM_DEPTH-1:0] write_here;
  logic [CAM_DEPTH-1:0][1:0] entry_age;

  logic                 cpu_write;
  logic                 cpu_store;
  logic                 cpu_store_q;
  logic                 other_write;
  logic                 other_write_q;
  logic                 verify_empty;
  logic [WAYS-1:0]      verify_way;

  logic [CAM_DEPTH-1:0] write_ready;
  logic [CAM_AW-1:0]    write_candidate;
  logic                 write_load;
  logic                 write_loaded_q;
  logic                 write_held;
  logic                 write_live;
  logic [CAM_AW-1:0]    write_entry;
  logic [CAM_AW-1:0]    write_presented;
  logic                 reclaim_held;
  logic [CAM_AW-1:0]    reclaim_next;
  logic                 reclaim_found;

  logic [CAM_DEPTH-1:0] probe_match;
  logic [CAM_DEPTH-1:0] l6_match;
  logic                 probe_valid_q;
  logic [CAM_DEPTH-1:0] probe_match_q;

  logic [CAM_DEPTH-1:0] contents_enable;
  logic [CAM_DEPTH-1:0] contents_clk;
  logic [CAM_DEPTH-1:0] mask_enable;
  logic [CAM_DEPTH-1:0] mask_clk;
  logic [CAM_DEPTH-1:0] id_enable;
  logic [CAM_DEPTH-1:0] id_clk;

  // Entry classes
  always_comb begin
    for (int entry = 0; entry < CAM_DEPTH; entry++) begin
      busy[entry] = state[entry] != FREE;
      verifying[entry] = state[entry] == VERIFY;
      holding[entry] = state[entry] == WRITE;
      reserved[entry] = verifying[entry] || holding[entry];
    end
  end

  // CPU stores and foreign writes
  // Both compares are registered and act one cycle later. The insert engine
  // holds its claims and writes over both cycles, and the learn queue holds
  // its head in the first, so no entry is allocated under them. Each compare
  // is made only in a state whose field is already loaded. A verifying
  // insert reads its slot again after any other write to it. A CPU write to
  // the slot that an insert holds overwrites the pending key, as it would
  // overwrite the entry, and the insert is dropped uncounted. A delete
  // cannot reach a held slot, since the slot was empty and has not been
  // written since.
  assign cpu_write = tw_q_valid && tw_q_requester == 2'(REQ_CPU);
  assign cpu_store = cpu_write && tw_q_entry[E_VALID];
  assign other_write = tw_q_valid && tw_q_requester != 2'(REQ_INSERT);

  always_comb begin
    for (int entry = 0; entry < CAM_DEPTH; entry++) begin
      id_written[entry] = reserved[entry] && entry_id[entry] == tw_q_id;
      key_stored[entry] = cpu_store && busy[entry] && entry_key[entry] == tw_q_entry[E_KEY_LSB +: KEY_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_q <= '0;
      reverify_q <= '0;
      overwrite_q <= '0;
      cpu_store_q <= 1'b0;
      other_write_q <= 1'b0;
    end else begin
      for (int entry = 0; entry < CAM_DEPTH; entry++) begin
        cancel_q[entry] <= key_stored[entry];
        reverify_q[entry] <= id_written[entry] && other_write && verifying[entry];
        overwrite_q[entry] <= id_written[entry] && cpu_write && holding[entry];
      end
      cpu_store_q <= cpu_store;
      other_write_q <= other_write;
    end
  end

  // Verify read data, compared with the reserved slots on the way in. Only
  // an entry already verifying takes part: in its claim cycle entry_id still
  // holds its previous slot (unknown after a core reset), which may be the
  // slot of another insert's data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verify_match_q <= '0;
    end else begin
      for (int entry = 0; entry < CAM_DEPTH; entry++) begin
        verify_match_q[entry] <= bg_rsp_valid && bg_rsp_requester == 2'(REQ_INSERT)
                              && verifying[entry] && entry_id[entry] == bg_rsp_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    verify_empty <= !bg_rsp_entry[E_VALID] && !bg_rsp_uncorrectable;
    verify_way <= WAYS'(1) << bg_rsp_id[ID_W-1:WAY_LSB];
  end

  always_comb begin
    for (int entry = 0; entry < CAM_DEPTH; entry++) begin
      verify_hit[entry] = verify_match_q[entry] && state[entry] == VERIFY;
    end
  end

  // Allocation, lowest free entry
  always_comb begin
    free_valid = 1'b0;
    free_entry = '0;
    for (int entry = CAM_DEPTH - 1; entry >= 0; entry--) begin
      if (!busy[entry]) begin
        free_valid = 1'b1;
        free_entry = CAM_AW'(entry);
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < CAM_DEPTH; entry++) begin
      alloc_here[entry] = alloc && free_entry == CAM_AW'(entry);
      write_here[entry] = write_done && write_presented == CAM_AW'(entry);
    end
  end

  // Next state. A CPU store also sends every entry in the claim pipeline
  // back to claiming, because the engine drops its pipeline then.
  always_comb begin
    for (int entry = 0; entry < CAM_DEPTH; entry++) begin
      state_next[entry] = state[entry];
      if (cancel_q[entry] || overwrite_q[entry]) begin
        state_next[entry] = FREE;
      end else if (reverify_q[entry] && reserved[entry]) begin
        state_next[entry] = CLAIM;
      end else if (cpu_store_q && state[entry] == SLOT) begin
        state_next[entry] = CLAIM;
      end else if (alloc_here[entry] && alloc_exact) begin
        state_next[entry] = WRITE;
      end else if (alloc_here[entry]) begin
        state_next[entry] = alloc_slot ? SLOT : CLAIM;
      end else if (reclaim_load && reclaim_entry == CAM_AW'(entry) && state[entry] == CLAIM) begin
        state_next[entry] = SLOT;
      end else if (claim_done && slot_entry == CAM_AW'(entry) && state[entry] == SLOT) begin
        state_next[entry] = VERIFY;
      end else if (verify_hit[entry]) begin
        if (verify_empty) begin
          state_next[entry] = WRITE;
        end else if ((entry_mask[entry] & ~verify_way) == '0) begin
          state_next[entry] = FREE;
        end else begin
          state_next[entry] = CLAIM;
        end
      end else if (write_here[entry]) begin
        state_next[entry] = FREE;
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < CAM_DEPTH; entry++) begin
      verify_full[entry] = verify_hit[entry] && !cancel_q[entry] && !reverify_q[entry] && !verify_empty
                        && (entry_mask[entry] & ~verify_way) == '0;
    end
  end

  assign verify_failed = |verify_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < CAM_DEPTH; entry++) begin
        state[entry] <= FREE;
      end
    end else begin
      for (int entry = 0; entry < CAM_DEPTH; entry++) begin
        state[entry] <= state_next[entry];
      end
    end
  end

  // Cycles in WRITE, up to SETTLE
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < CAM_DEPTH; entry++) begin
      if (!holding[entry]) begin
        entry_age[entry] <= '0;
      end else if (entry_age[entry] != 2'(SETTLE)) begin
        entry_age[entry] <= entry_age[entry] + 1'b1;
      end
    end
  end

  // Entry contents
  // The gates open on the state flops alone, ahead of the compares. An
  // allocation takes the lowest free entry (the engine raises alloc only with
  // free_valid), so key and result can load only in a free entry whose
  // neighbour below is busy, or in entry 0. The mask also narrows in VERIFY,
  // and the slot id loads in SLOT and, for an insert that takes its slot at
  // once, with the contents.
  for (genvar entry = 0; entry < CAM_DEPTH; entry++) begin : g_entry
    if (entry == 0) begin : g_lowest
      assign contents_enable[entry] = !busy[entry];
    end else begin : g_above
      assign contents_enable[entry] = !busy[entry] && busy[entry-1];
    end
    assign mask_enable[entry] = contents_enable[entry] || state[entry] == VERIFY;
    assign id_enable[entry] = state[entry] == SLOT || contents_enable[entry];

    fdb_clock_gate u_contents_gate (
      .clk     (clk),
      .en      (contents_enable[entry]),
      .test_en (test_en),
      .gclk    (contents_clk[entry])
    );

    fdb_clock_gate u_mask_gate (
      .clk     (clk),
      .en      (mask_enable[entry]),
      .test_en (test_en),
      .gclk    (mask_clk[entry])
    );

    fdb_clock_gate u_id_gate (
      .clk     (clk),
      .en      (id_enable[entry]),
      .test_en (test_en),
      .gclk    (id_clk[entry])
    );

    always_ff @(posedge contents_clk[entry]) begin
      if (alloc_here[entry]) begin
        entry_key[entry] <= alloc_key;
        entry_result[entry] <= alloc_result;
      end
    end

    always_ff @(posedge mask_clk[entry]) begin
      if (alloc_here[entry]) begin
        entry_mask[entry] <= alloc_mask;
      end else if (verify_hit[entry] && !verify_empty && !cancel_q[entry] && !reverify_q[entry]) begin
        entry_mask[entry] <= entry_mask[entry] & ~verify_way;
      end
    end

    always_ff @(posedge id_clk[entry]) begin
      if (claim_done && slot_entry == CAM_AW'(entry) && state[entry] == SLOT) begin
        entry_id[entry] <= claim_id;
      end else if (alloc_here[entry] && alloc_exact) begin
        entry_id[entry] <= alloc_id;
      end
    end
  end

  // Ways whose bucket at the given index an entry has reserved
  function automatic logic [WAYS-1:0] reserved_at(input logic [WAYS-1:0][INDEX_W-1:0] index);
    logic [ID_W-1:0] id;
    reserved_at = '0;
    for (int entry = 0; entry < CAM_DEPTH; entry++) begin
      id = entry_id[entry];
      if (reserved[entry] && id[INDEX_W-1:0] == index[id[ID_W-1:WAY_LSB]]) begin
        reserved_at[id[ID_W-1:WAY_LSB]] = 1'b1;
      end
    end
  endfunction

  // Reservations at the two indices that the claim slot may hold next cycle
  // (the one it loads and the one it holds) and at the queue head's buckets;
  // the engine registers them.
  assign load_conflict = reserved_at(load_index);
  assign held_conflict = reserved_at(held_index);
  assign head_conflict = reserved_at(head_index);

  // Claim pick. It stays on its entry until that entry is loaded or leaves
  // the state, then moves to the next waiting entry above it, so none waits
  // for ever. Entries that start waiting in this cycle are seen a cycle later.
  always_comb begin
    logic found_above;
    logic [CAM_AW-1:0] pick_above;
    logic [CAM_AW-1:0] pick_any;
    found_above = 1'b0;
    reclaim_found = 1'b0;
    pick_above = '0;
    pick_any = '0;
    for (int entry = CAM_DEPTH - 1; entry >= 0; entry--) begin
      if (state[entry] == CLAIM && !cancel_q[entry]
          && !(reclaim_load && reclaim_entry == CAM_AW'(entry))) begin
        reclaim_found = 1'b1;
        pick_any = CAM_AW'(entry);
        if (CAM_AW'(entry) > reclaim_entry) begin
          found_above = 1'b1;
          pick_above = CAM_AW'(entry);
        end
      end
    end
    if (reclaim_valid && !reclaim_load) begin
      reclaim_next = reclaim_entry;
    end else if (found_above) begin
      reclaim_next = pick_above;
    end else begin
      reclaim_next = pick_any;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reclaim_held <= 1'b0;
    end else begin
      reclaim_held <= (reclaim_valid && !reclaim_load) || reclaim_found;
    end
  end

  always_ff @(posedge clk) begin
    reclaim_entry <= reclaim_next;
  end

  assign reclaim_valid = reclaim_held && state[reclaim_entry] == CLAIM && !cancel_q[reclaim_entry];

  // Write candidate for the engine's write register. We offer every entry
  // that waits to write in turn, the first above the one loaded last, and
  // skip the one just granted and those that a registered compare is about
  // to cancel or send back. The engine keeps its own copy of write_live.
  assign write_live = write_held && !(write_done && !write_loaded_q);

  always_comb begin
    logic found_above;
    logic [CAM_AW-1:0] pick_above;
    logic [CAM_AW-1:0] pick_any;
    found_above = 1'b0;
    write_valid = 1'b0;
    pick_above = '0;
    pick_any = '0;
    for (int entry = CAM_DEPTH - 1; entry >= 0; entry--) begin
      write_ready[entry] = state[entry] == WRITE && entry_age[entry] == 2'(SETTLE)
                        && !cancel_q[entry] && !reverify_q[entry] && !overwrite_q[entry]
                        && !write_here[entry]
                        && !(write_held && write_entry == CAM_AW'(entry));
      if (write_ready[entry]) begin
        write_valid = 1'b1;
        pick_any = CAM_AW'(entry);
        if (CAM_AW'(entry) > write_entry) begin
          found_above = 1'b1;
          pick_above = CAM_AW'(entry);
        end
      end
    end
    write_candidate = found_above ? pick_above : pick_any;
  end

  assign write_id = entry_id[write_candidate];
  assign write_load = write_valid && !select_reclaim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_held <= 1'b0;
      write_loaded_q <= 1'b0;
      write_entry <= '0;
    end else begin
      write_held <= write_load || (write_live && !other_write_q);
      write_loaded_q <= write_load;
      if (write_load) begin
        write_entry <= write_candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_presented <= write_entry;
  end

  // Read-outs for the reclaim entry (into the engine's key stage) and the
  // write candidate (into its write register), each selected by its own
  // index, so that neither waits for the other's choice.
  assign reclaim_key = entry_key[reclaim_entry];
  assign reclaim_mask = entry_mask[reclaim_entry];
  assign candidate_key = entry_key[write_candidate];
  assign candidate_result = entry_result[write_candidate];

  // Lookup probe
  // A held insert is hidden from the cycle in which a CPU write of its key or
  // to its slot shows on tw_q, so that a lookup presented in the grant cycle
  // or later sees the CPU's write alone.
  always_comb begin
    for (int entry = 0; entry < CAM_DEPTH; entry++) begin
      visible[entry] = holding[entry] && !cancel_q[entry] && !reverify_q[entry] && !overwrite_q[entry]
                    && !key_stored[entry]
                    && !(cpu_write && id_written[entry]);
    end
  end

  // The matches are registered, and the answer's result is read in the next
  // cycle from the matching entry. An entry that matches is in WRITE, so it
  // is not allocated again at that edge and its result is still the one it
  // held.
  always_comb begin
    for (int entry = 0; entry < CAM_DEPTH; entry++) begin
      probe_match[entry] = visible[entry] && entry_key[entry] == l1_key;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid_q <= 1'b0;
    end else begin
      probe_valid_q <= l1_valid;
    end
  end

  always_ff @(posedge clk) begin
    probe_match_q <= probe_match;
  end

  assign cam_hit = probe_valid_q && |probe_match_q;

  always_comb begin
    cam_result = '0;
    for (int entry = 0; entry < CAM_DEPTH; entry++) begin
      cam_result = cam_result | ({RESULT_W{probe_match_q[entry]}} & entry_result[entry]);
    end
  end

  // Learn check
  always_comb begin
    for (int entry = 0; entry < CAM_DEPTH; entry++) begin
      l6_match[entry] = busy[entry] && entry_key[entry] == l6_key;
    end
  end

  assign cam_l6_match = |l6_match;

  // Occupancy for STATUS, straight from the state flops, so that an insert
  // leaving the queue shows in the CAM level in the same cycle
  always_comb begin
    cam_level = '0;
    for (int entry = 0; entry < CAM_DEPTH; entry++) begin
      cam_level = cam_level + 5'(busy[entry]);
    end
  end

endmodule
