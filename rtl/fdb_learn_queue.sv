// Learn queue: 32 inserts waiting for a CAM entry
//
// Learn requests from L6 are compared with the queue signatures and the CAM
// keys, and the results are registered with the request, which is queued or
// dropped one cycle later from those flops. A queued request goes through a
// staging register into the register-file pair, while signatures, free-way
// masks and live bits sit beside it in flip-flops. The oldest entry is read
// ahead into a head register and checked there before the insert engine may
// take it, and its signature is released when the engine takes it. A request
// queued into an empty queue also keeps its buckets and watches every table
// write until it leaves, so that the engine knows which of its free ways are
// still empty and can give it a slot at once.
module fdb_learn_queue
  import fdb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,

  // Learn requests in L6
  input  logic                l6_learn_req,
  input  logic [KEY_W-1:0]    l6_key,
  input  logic [RESULT_W-1:0] l6_src_result,
  input  logic [WAYS-1:0]     l6_free_mask,
  input  logic [WAYS-1:0][INDEX_W-1:0] l6_index,
  input  logic                cam_l6_match,

  // Table writes, one cycle after the grant
  input  logic                tw_q_valid,
  input  logic [1:0]          tw_q_requester,
  input  logic [ID_W-1:0]     tw_q_id,
  input  logic [ENTRY_W-1:0]  tw_q_entry,

  // Head for the insert engine and the CAM
  output logic                head_valid,
  output logic [KEY_W-1:0]    head_key,
  output logic [RESULT_W-1:0] head_result,
  output logic [WAYS-1:0]     head_mask,
  output logic [WAYS-1:0]     head_exact,
  output logic [WAYS-1:0][INDEX_W-1:0] head_index,
  input  logic                head_pop,

  // Events and levels
  output logic                learn_queued,
  output logic                drop_full,
  output logic                drop_duplicate,
  output logic [5:0]          queue_level,
  output logic                queue_full
);

  localparam int DATA_W = KEY_W + RESULT_W;
  localparam int PARITY_W = QUEUE_W - DATA_W;
  localparam int PARITY_SPAN = DATA_W / PARITY_W;
  localparam int WAY_LSB = ID_W - 3;

  // Table writes seen by a request when it is decided: those of the decide
  // cycle and of the six cycles before it, which reach back to the grant
  // cycle of its lookup's L1 stage
  localparam int HISTORY = 7;

  // Packed, so that synthesis keeps the slots as flops under their own gates
  // instead of a memory with one write clock
  /* verilator lint_off MULTIDRIVEN */
  logic [QUEUE_DEPTH-1:0][SIG_W-1:0] signature;
  logic [QUEUE_DEPTH-1:0][WAYS-1:0]  free_mask;
  /* verilator lint_on MULTIDRIVEN */

  logic [QUEUE_DEPTH-1:0] live;

  logic [QUEUE_AW-1:0]    tail;
  logic [QUEUE_AW-1:0]    head;
  logic [QUEUE_AW-1:0]    head_plus_one;
  logic [5:0]             count;

  logic                   decide_valid;
  logic [KEY_W-1:0]       decide_key;
  logic [RESULT_W-1:0]    decide_result;
  logic [WAYS-1:0]        decide_mask;
  logic [WAYS-1:0][INDEX_W-1:0] decide_index;
  logic [SIG_W-1:0]       decide_signature;
  logic                   decide_duplicate;
  logic                   decide_after_push;

  logic                   stage_valid;
  logic [QUEUE_AW-1:0]    stage_addr;
  logic [QUEUE_W-1:0]     stage_data;

  logic                   read_pending;
  logic                   head_loaded;
  logic                   head_good;
  logic [SIG_W-1:0]       head_signature;
  logic                   head_cancel_q;
  logic [WAYS-1:0]        head_free;

  logic                   fill_now;
  logic [HISTORY-1:1]     history_fill;
  logic [HISTORY-1:1][ID_W-1:0] history_id;
  logic [WAYS-1:0]        decide_filled;
  logic                   fresh_push;
  logic                   fresh_load;
  logic [WAYS-1:0][INDEX_W-1:0] pushed_index;
  logic [WAYS-1:0]        pushed_filled;
  logic                   pushed_clk;
  logic                   fresh_valid;
  logic                   fresh_settled;
  logic [WAYS-1:0]        fresh_filled;
  logic                   fresh_enable;
  logic                   fresh_clk;

  logic                   ram_ren;
  logic [QUEUE_AW-1:0]    ram_raddr;
  logic [QUEUE_W-1:0]     ram_rdata;

  logic                   cpu_write;
  logic                   cancel_valid;
  logic [SIG_W-1:0]       cancel_signature;
  logic [QUEUE_DEPTH-1:0] cancel_match;
  logic [QUEUE_DEPTH-1:0] cancel_match_q;
  logic [SIG_W-1:0]       learn_signature;
  logic [QUEUE_DEPTH-1:0] learn_match;

  logic                   duplicate;
  logic                   push;
  logic                   head_cancel;
  logic                   head_leave;
  logic                   read_good;
  logic [QUEUE_AW-1:0]    next_head;
  logic                   more_than_one;
  logic                   stage_on_head;
  logic                   stage_on_next;
  logic                   read_issue;

  logic                   stage_enable;
  logic                   stage_clk;
  logic [QUEUE_DEPTH-1:0] slot_enable;
  logic [QUEUE_DEPTH-1:0] slot_clk;
  logic                   head_enable;
  logic                   head_clk;

  function automatic logic [SIG_W-1:0] key_signature(input logic [KEY_W-1:0] key);
    key_signature = key[23:0] ^ key[47:24] ^ {8'b0, key[63:48]};
  endfunction

  // The way of a table write, when it lands in the bucket of that way
  function automatic logic [WAYS-1:0] written_way(input logic [ID_W-1:0] id,
                                                   input logic [WAYS-1:0][INDEX_W-1:0] index);
    written_way = '0;
    if (index[id[ID_W-1:WAY_LSB]] == id[INDEX_W-1:0]) begin
      written_way[id[ID_W-1:WAY_LSB]] = 1'b1;
    end
  endfunction

  function automatic logic [PARITY_W-1:0] data_parity(input logic [DATA_W-1:0] data);
    for (int group = 0; group < PARITY_W; group++) begin
      data_parity[group] = ^data[group * PARITY_SPAN +: PARITY_SPAN];
    end
  endfunction

  // Duplicate check in L6
  // A cancelled entry still has its live bit in the cycle after the CPU
  // write, so we mask it here to filter exactly the entries that remain.
  assign learn_signature = key_signature(l6_key);

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      learn_match[slot] = live[slot] && !cancel_match_q[slot] && signature[slot] == learn_signature;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= l6_learn_req;
    end
  end

  // The request ahead is queued in this cycle and is not yet live, so it is
  // compared here on its own.
  always_ff @(posedge clk) begin
    decide_key <= l6_key;
    decide_result <= l6_src_result;
    decide_mask <= l6_free_mask;
    decide_index <= l6_index;
    decide_signature <= learn_signature;
    decide_duplicate <= cam_l6_match || |learn_match;
    decide_after_push <= push && decide_signature == learn_signature;
  end

  // Learn decision, one cycle after L6
  assign duplicate = decide_duplicate || decide_after_push;
  assign push = decide_valid && !duplicate && !queue_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      learn_queued <= 1'b0;
      drop_full <= 1'b0;
      drop_duplicate <= 1'b0;
    end else begin
      learn_queued <= push;
      drop_full <= decide_valid && !duplicate && queue_full;
      drop_duplicate <= decide_valid && duplicate;
    end
  end

  // CPU store cancel
  // The compare is registered and applied a cycle later. The head is held in
  // the cycle of any CPU write, which keeps the wide valid-bit net off the
  // head path, and the entry pushed in that cycle is compared by its staged
  // signature, because it is not live yet.
  assign cpu_write = tw_q_valid && tw_q_requester == 2'(REQ_CPU);
  assign cancel_valid = cpu_write && tw_q_entry[E_VALID];
  assign cancel_signature = key_signature(tw_q_entry[E_KEY_LSB +: KEY_W]);

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      cancel_match[slot] = cancel_valid
                        && ((live[slot] && signature[slot] == cancel_signature)
                            || (push && tail == QUEUE_AW'(slot) && decide_signature == cancel_signature));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_match_q <= '0;
    end else begin
      cancel_match_q <= cancel_match;
    end
  end

  // Table writes since the lookup
  // Inserts and CPU writes of valid entries fill a slot. A delete or a CPU
  // write of an invalid entry leaves it empty. The insert writes over such a
  // word even when check bits flipped by the CPU make it uncorrectable.
  assign fill_now = tw_q_valid && (tw_q_requester == 2'(REQ_INSERT)
                                   || (tw_q_requester == 2'(REQ_CPU) && tw_q_entry[E_VALID]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_fill <= '0;
    end else begin
      history_fill <= {history_fill[HISTORY-2:1], fill_now};
    end
  end

  always_ff @(posedge clk) begin
    history_id <= {history_id[HISTORY-2:1], tw_q_id};
  end

  always_comb begin
    decide_filled = fill_now ? written_way(tw_q_id, decide_index) : '0;
    for (int age = 1; age < HISTORY; age++) begin
      if (history_fill[age]) begin
        decide_filled = decide_filled | written_way(history_id[age], decide_index);
      end
    end
  end

  // Request queued into an empty queue. It is the next head, and until it
  // leaves we add every write to its buckets. Whether the queue empties
  // follows head_pop late in the cycle, so the request's buckets are kept a
  // cycle and the tracking loads from flops. The head cannot be read from
  // the memory before the third cycle after the push, so nothing sees the
  // tracking any later than before.
  assign fresh_push = push && count == 6'(head_leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_load <= 1'b0;
    end else begin
      fresh_load <= fresh_push;
    end
  end

  fdb_clock_gate u_pushed_gate (
    .clk     (clk),
    .en      (push),
    .test_en (test_en),
    .gclk    (pushed_clk)
  );

  always_ff @(posedge pushed_clk) begin
    pushed_index <= decide_index;
    pushed_filled <= decide_filled;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_valid <= 1'b0;
    end else if (fresh_load) begin
      fresh_valid <= 1'b1;
    end else if (head_leave) begin
      fresh_valid <= 1'b0;
    end
  end

  // The engine's compare with the reservations at head_index is registered,
  // so the exact ways count only from the second cycle of a new head_index.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_settled <= 1'b0;
    end else begin
      fresh_settled <= fresh_valid && !fresh_load;
    end
  end

  assign fresh_enable = fresh_load;

  fdb_clock_gate u_fresh_gate (
    .clk     (clk),
    .en      (fresh_enable),
    .test_en (test_en),
    .gclk    (fresh_clk)
  );

  always_ff @(posedge fresh_clk) begin
    head_index <= pushed_index;
  end

  always_ff @(posedge clk) begin
    if (fresh_load) begin
      fresh_filled <= pushed_filled | (fill_now ? written_way(tw_q_id, pushed_index) : '0);
    end else begin
      fresh_filled <= fresh_filled | (fill_now ? written_way(tw_q_id, head_index) : '0);
    end
  end

  // Staging write into the memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= push;
    end
  end

  assign stage_enable = push;

  fdb_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (stage_enable),
    .test_en (test_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_addr <= tail;
    stage_data <= {data_parity({decide_result, decide_key}), decide_result, decide_key};
  end

  // Signature and free ways, one gate per slot
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    assign slot_enable[slot] = push && tail == QUEUE_AW'(slot);

    fdb_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (slot_enable[slot]),
      .test_en (test_en),
      .gclk    (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      signature[slot] <= decide_signature;
      free_mask[slot] <= decide_mask;
    end
  end

  fdb_queue_ram u_ram (
    .clk     (clk),
    .test_en (test_en),
    .ren     (ram_ren),
    .raddr   (ram_raddr),
    .rdata   (ram_rdata),
    .wen     (stage_valid),
    .waddr   (stage_addr),
    .wdata   (stage_data)
  );

  // Head check
  // Read data goes straight into the head register. Its parity, live bit and
  // cancel are checked on the way into head_good, and a bad head leaves in
  // the next cycle without being offered.
  assign read_good = ram_rdata[QUEUE_W-1:DATA_W] == data_parity(ram_rdata[DATA_W-1:0])
                  && live[head] && !cancel_match_q[head];

  assign head_enable = read_pending;

  fdb_clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_enable),
    .test_en (test_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_key <= ram_rdata[KEY_W-1:0];
    head_result <= ram_rdata[DATA_W-1:KEY_W];
    head_free <= free_mask[head];
    head_good <= read_good;
    head_signature <= key_signature(ram_rdata[KEY_W-1:0]);
  end

  // The head's own cancel compare, so that head_valid comes from flops. The
  // entry read in the cycle of the store is compared straight from the
  // memory.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_cancel_q <= 1'b0;
    end else if (read_pending) begin
      head_cancel_q <= cancel_valid && key_signature(ram_rdata[KEY_W-1:0]) == cancel_signature;
    end else begin
      head_cancel_q <= cancel_valid && head_signature == cancel_signature;
    end
  end

  // Ways of such a head that have filled since its lookup are dropped from
  // its mask, and the others are known to be empty now.
  assign head_mask = fresh_valid ? head_free & ~fresh_filled : head_free;
  assign head_exact = fresh_valid && fresh_settled && head_loaded ? head_free & ~fresh_filled : '0;

  assign head_cancel = head_loaded && head_cancel_q;
  assign head_valid = head_loaded && head_good && !head_cancel && !cpu_write;
  assign head_leave = head_loaded && (head_pop || !head_good || head_cancel);

  // Read-ahead of the next entry, never of the word being written. The
  // compares are taken from flops, so only the choice follows head_pop.
  assign more_than_one = count > 6'd1;
  assign stage_on_head = stage_valid && stage_addr == head;
  assign stage_on_next = stage_valid && stage_addr == head_plus_one;
  assign next_head = head_leave ? head_plus_one : head;

  always_comb begin
    if (head_leave) begin
      read_issue = more_than_one && !stage_on_next;
    end else begin
      read_issue = !read_pending && !head_loaded && count != '0 && !stage_on_head;
    end
  end

  assign ram_ren = read_issue;
  assign ram_raddr = next_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      head_loaded <= 1'b0;
    end else begin
      read_pending <= read_issue;
      if (read_pending) begin
        head_loaded <= 1'b1;
      end else if (head_leave) begin
        head_loaded <= 1'b0;
      end
    end
  end

  // Pointers, level and live bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      head_plus_one <= QUEUE_AW'(1);
      count <= '0;
      live <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (head_leave) begin
        head <= head_plus_one;
        head_plus_one <= head_plus_one + 1'b1;
      end
      count <= count + 6'(push) - 6'(head_leave);
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (push && tail == QUEUE_AW'(slot)) begin
          live[slot] <= 1'b1;
        end else if (cancel_match_q[slot] || (head_leave && head == QUEUE_AW'(slot))) begin
          live[slot] <= 1'b0;
        end
      end
    end
  end

  assign queue_level = count;
  assign queue_full = count == 6'(QUEUE_DEPTH);

endmodule
