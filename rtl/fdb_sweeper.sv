// Sweeper: aging walk over the hit and stale memory
//
// Every SWEEP_INTERVAL cycles we read the next hit-and-stale word; the
// hit-and-stale unit turns its hit bits into stale bits and hands back the
// entries that were already stale. Each such candidate in turn is read from
// the table and, if valid and not static, written invalid. A hit or a table
// write that the word read did not see cancels the delete, and a candidate
// that waits 64 cycles for a grant is skipped.
module fdb_sweeper
  import fdb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,

  // Control
  input  logic                init_active,
  input  logic                sweep_en,
  input  logic [15:0]         sweep_interval,

  // Hit-and-stale unit
  output logic                sweep_read,
  output logic [HS_AW-1:0]    sweep_word,
  input  logic                sweep_rsp_valid,
  input  logic [HS_W/2-1:0]   sweep_candidates,
  input  logic [HS_W/2-1:0]   sweep_touched,
  output logic                sweep_restore,
  output logic [ID_W-1:0]     sweep_restore_id,

  // Hits from L6
  input  logic                hit_update,
  input  logic [ID_W-1:0]     hit_update_id,

  // Table writes, one cycle after the grant
  input  logic                tw_q_valid,
  // Whose write tw_q shows follows from our own grant
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]          tw_q_requester,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ID_W-1:0]     tw_q_id,

  // Bank arbiter
  output logic                swp_rd_req,
  output logic [ID_W-1:0]     swp_rd_id,
  input  logic                swp_rd_gnt,
  output logic                swp_wr_req,
  output logic [ID_W-1:0]     swp_wr_id,
  output logic [ENTRY_W-1:0]  swp_wr_entry,
  input  logic                swp_wr_gnt,
  input  logic                bg_rsp_valid,
  input  logic [1:0]          bg_rsp_requester,
  input  logic [ENTRY_W-1:0]  bg_rsp_entry,
  input  logic                bg_rsp_uncorrectable,

  // Events
  output logic                aged_delete,
  output logic [2:0]          aged_way,
  output logic                delete_cancelled,
  output logic                sweep_skip
);

  localparam int SLOTS = HS_W / 2;
  localparam int SLOT_AW = ID_W - HS_AW;
  localparam int SKIP_WAIT = 64;
  localparam logic [15:0] INTERVAL_MIN = 16'd4;

  localparam logic [1:0] READ  = 2'd0;
  localparam logic [1:0] DATA  = 2'd1;
  localparam logic [1:0] WRITE = 2'd2;

  logic [HS_AW-1:0]   next_word;
  logic [15:0]        elapsed;
  logic               word_active;
  logic               word_loaded;
  logic [SLOTS-1:0]   pending;
  logic [SLOTS-1:0]   cancelled;
  logic [SLOTS-1:0]   current;
  logic               current_valid;
  logic [SLOTS-1:0]   following;
  logic               last_pending;
  logic [1:0]         step;
  logic [6:0]         wait_count;

  logic [SLOTS-1:0]   hit_cancel;
  logic [SLOTS-1:0]   hit_cancel_q;
  logic [SLOTS-1:0]   write_cancel;
  logic               foreign_write;
  logic               read_granted_q;
  logic               write_granted_q;
  logic               data_here;
  logic               deletable;
  logic               current_cancelled;
  logic               wait_over;
  logic               finish;
  logic               finish_delete;
  logic               finish_cancel;
  logic               finish_skip;
  logic               finish_idle;
  logic               start_read;

  logic               request_next;
  logic [SLOTS-1:0]   cancel_now;
  logic               stay_cancelled;
  logic               follow_cancelled;
  logic               load_cancelled;
  logic               candidate_next;
  logic               cancelled_next;
  logic [1:0]         step_next;
  logic [6:0]         wait_count_next;
  logic [SLOTS-1:0]   loaded;
  logic [SLOT_AW-1:0] slot_next;
  logic               read_request;
  logic               write_request;
  logic [ID_W-1:0]    request_id;

  logic [15:0]        elapsed_next;
  logic [15:0]        interval_next;
  logic               interval_reached;
  logic               word_enable;
  logic               word_clk;
  logic               word_changed;
  logic               candidate_enable;
  logic               candidate_clk;

  // Walk timing
  // The interval compare is made a cycle ahead on the next values of elapsed
  // and of the interval, so that start_read is a few gates on flops and can
  // open a gate.
  assign interval_next = (sweep_interval < INTERVAL_MIN ? INTERVAL_MIN : sweep_interval) - 1'b1;

  always_comb begin
    elapsed_next = elapsed;
    if (!rst_n || start_read) begin
      elapsed_next = '0;
    end else if (elapsed != '1) begin
      elapsed_next = elapsed + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    interval_reached <= elapsed_next >= interval_next;
  end

  assign start_read = !word_active && !init_active && sweep_en && interval_reached;

  always_ff @(posedge clk) begin
    elapsed <= elapsed_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_read <= 1'b0;
      word_active <= 1'b0;
      word_loaded <= 1'b0;
    end else begin
      sweep_read <= start_read;
      if (start_read) begin
        word_active <= 1'b1;
      end
      if (sweep_rsp_valid) begin
        word_loaded <= sweep_candidates != '0;
        word_active <= sweep_candidates != '0;
      end else if (word_loaded && last_pending && finish) begin
        word_loaded <= 1'b0;
        word_active <= 1'b0;
      end
    end
  end

  // Word registers
  assign word_enable = !rst_n || start_read;

  fdb_clock_gate u_word_gate (
    .clk     (clk),
    .en      (word_enable),
    .test_en (test_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      next_word <= '0;
      sweep_word <= '0;
    end else begin
      next_word <= next_word + 1'b1;
      sweep_word <= next_word;
    end
  end

  // sweep_word loaded at the last edge
  always_ff @(posedge clk) begin
    word_changed <= word_enable;
  end

  // Cancel events: a hit reported in L6, or another unit's table write.
  // A hit is compared in its L6 cycle and acts from the next cycle, when the
  // arbiter no longer holds the delete for that lookup. A table write acts
  // in its own cycle for the candidate's end, while our write request is
  // withdrawn in that cycle for any other unit's write, so that the request
  // stays off the compare.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      hit_cancel[slot] = hit_update && hit_update_id[ID_W-1:SLOT_AW] == sweep_word
                      && hit_update_id[SLOT_AW-1:0] == SLOT_AW'(slot);
    end
  end

  // Our own grant of the cycle before tells us whose write tw_q shows, which
  // keeps the busy tw_q_requester flops off the write request.
  assign foreign_write = tw_q_valid && !write_granted_q;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      write_cancel[slot] = foreign_write && tw_q_id[ID_W-1:SLOT_AW] == sweep_word
                        && tw_q_id[SLOT_AW-1:0] == SLOT_AW'(slot);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_cancel_q <= '0;
    end else begin
      hit_cancel_q <= hit_cancel;
    end
  end

  // Current candidate: the lowest pending one, kept one-hot in a register.
  // We find the lowest set bit with a prefix OR rather than a priority
  // chain, because the load from sweep_candidates feeds the request flops in
  // the same cycle and a 32-bit chain alone used up most of the period.
  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < SLOTS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    lowest = bits & ~below;
  endfunction

  function automatic logic [SLOT_AW-1:0] encode(input logic [SLOTS-1:0] onehot);
    encode = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      encode = encode | (SLOT_AW'(slot) & {SLOT_AW{onehot[slot]}});
    end
  endfunction

  assign current_valid = |pending;
  assign loaded = lowest(sweep_candidates);
  assign following = lowest(pending & ~current);
  assign last_pending = (pending & ~current) == '0;

  // Candidate registers
  // Outside a loaded word no candidate can finish and current is zero, so
  // these registers change only after reset, a new sweep_word or the word's
  // read data.
  assign candidate_enable = !rst_n || word_changed || sweep_rsp_valid || word_loaded;

  fdb_clock_gate u_candidate_gate (
    .clk     (clk),
    .en      (candidate_enable),
    .test_en (test_en),
    .gclk    (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    if (!rst_n) begin
      current <= '0;
    end else if (sweep_rsp_valid) begin
      current <= loaded;
    end else if (finish) begin
      current <= following;
    end
  end

  assign current_cancelled = |(current & (cancelled | write_cancel));
  assign data_here = bg_rsp_valid && bg_rsp_requester == 2'(REQ_SWEEP);
  assign deletable = bg_rsp_entry[E_VALID] && !bg_rsp_entry[E_STATIC] && !bg_rsp_uncorrectable;
  assign wait_over = wait_count >= 7'(SKIP_WAIT);

  // Requests come from flip-flops. We form them from the next state of the
  // candidate, so that the arbiter sees no priority logic or wide OR, and the
  // slot comes from its own register because sweep_word has many loads in
  // the hit-and-stale unit.
  assign swp_rd_req = read_request;
  assign swp_rd_id = request_id;
  assign swp_wr_req = write_request && !foreign_write;
  assign swp_wr_id = request_id;
  assign swp_wr_entry = '0;

  // A candidate ends with its delete, a cancel, a skip, or read data that
  // shows nothing to delete. A cancelled candidate that is not yet read is
  // not read at all.
  //
  // Before the read we cancel only from the registered bits. A table write
  // seen on tw_q can meet the grant of our read in the same cycle, and
  // finishing then would hand that read's data to the next candidate. With
  // the registered bit the cancel waits a cycle, and if the read was granted
  // it is taken in the data step instead.
  always_comb begin
    finish_delete = 1'b0;
    finish_cancel = 1'b0;
    finish_skip = 1'b0;
    finish_idle = 1'b0;
    if (word_loaded && current_valid) begin
      case (step)
        READ: begin
          finish_cancel = |(current & cancelled) && !read_granted_q;
          finish_skip = wait_over && !read_granted_q && !current_cancelled;
        end
        DATA: begin
          finish_cancel = data_here && current_cancelled;
          finish_idle = data_here && !current_cancelled && !deletable;
        end
        WRITE: begin
          finish_delete = write_granted_q;
          finish_cancel = current_cancelled && !write_granted_q;
          finish_skip = wait_over && !write_granted_q && !current_cancelled;
        end
        default: begin
          finish_idle = 1'b0;
        end
      endcase
    end
  end

  assign finish = finish_delete || finish_cancel || finish_skip || finish_idle;

  // Next candidate and its cancel bit
  assign cancel_now = hit_cancel | write_cancel;
  assign stay_cancelled = |(current & (cancelled | cancel_now));
  assign follow_cancelled = |(following & (cancelled | cancel_now));
  assign load_cancelled = |(loaded & (sweep_touched | hit_cancel_q | cancel_now));

  always_comb begin
    if (sweep_rsp_valid) begin
      candidate_next = sweep_candidates != '0;
      cancelled_next = load_cancelled;
      slot_next = encode(loaded);
    end else if (finish) begin
      candidate_next = word_loaded && !last_pending;
      cancelled_next = follow_cancelled;
      slot_next = encode(following);
    end else begin
      candidate_next = word_loaded && current_valid;
      cancelled_next = stay_cancelled;
      slot_next = encode(current);
    end
  end

  always_comb begin
    step_next = step;
    wait_count_next = wait_count;
    if (finish || sweep_rsp_valid) begin
      step_next = READ;
      wait_count_next = '0;
    end else if (read_granted_q) begin
      step_next = DATA;
      wait_count_next = '0;
    end else if (step == DATA && data_here) begin
      step_next = WRITE;
    end else if (swp_rd_req || swp_wr_req) begin
      wait_count_next = wait_count + 1'b1;
    end
  end

  assign request_next = candidate_next && !cancelled_next && wait_count_next < 7'(SKIP_WAIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      write_request <= 1'b0;
    end else begin
      read_request <= request_next && step_next == READ && !swp_rd_gnt;
      write_request <= request_next && step_next == WRITE && !swp_wr_gnt;
    end
  end

  always_ff @(posedge candidate_clk) begin
    request_id <= {sweep_word, slot_next};
  end

  always_ff @(posedge candidate_clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (sweep_rsp_valid) begin
      pending <= sweep_candidates;
    end else begin
      pending <= pending & ~(current & {SLOTS{finish}});
    end
  end

  // cancelled takes the cancels of hits and table writes on sweep_word in
  // every cycle, also between words, so it stays on the free clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= READ;
      wait_count <= '0;
      read_granted_q <= 1'b0;
      write_granted_q <= 1'b0;
      cancelled <= '0;
    end else begin
      read_granted_q <= swp_rd_gnt;
      write_granted_q <= swp_wr_gnt;

      if (sweep_rsp_valid) begin
        cancelled <= sweep_touched | hit_cancel_q | cancel_now;
      end else begin
        cancelled <= (cancelled | cancel_now) & ~(current & {SLOTS{finish}});
      end

      step <= step_next;
      wait_count <= wait_count_next;
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aged_delete <= 1'b0;
      delete_cancelled <= 1'b0;
      sweep_skip <= 1'b0;
    end else begin
      aged_delete <= finish_delete;
      delete_cancelled <= finish_cancel;
      sweep_skip <= finish_skip;
    end
  end

  // A skipped candidate gets its stale bit back, which the write-back cleared
  assign sweep_restore = sweep_skip;

  // Load the restore id only on a skip, since the hit-and-stale unit reads
  // it only with sweep_restore. Loaded every cycle, it would equal the lookup
  // front's delete_id_q, and synthesis would merge the two into one flop
  // whose restore loads slow the delete write grant.
  always_ff @(posedge candidate_clk) begin
    if (finish_skip) begin
      sweep_restore_id <= request_id;
    end
  end

  always_ff @(posedge candidate_clk) begin
    aged_way <= sweep_word[HS_AW-1:HS_AW-3];
  end

endmodule
