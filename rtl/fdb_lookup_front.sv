// Lookup front: input registers, hashes, coalescing and the lookup pipeline
//
// A lookup is registered at the port and hashed in L1, where it also probes
// the CAM and is compared with the four lookups ahead of it (L1B to L4) and
// with one retained lookup. On a key match it reads no bank and takes the
// matched table result later, unless a table write to those buckets came in
// between. We retain a lookup when the arbiter reports that it blocks overdue
// background work, so that five or more keys repeating at line rate still
// leave the bank free now and then. Every lookup carries its buckets down to
// L6, so that a delete to a slot that a lookup in flight may still report as
// a hit is held back.
module fdb_lookup_front
  import fdb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_en,

  // Lookup port
  input  logic                         lkp_ready,
  input  logic                         lkp_valid,
  input  logic [KEY_W-1:0]             lkp_key,
  input  logic                         lkp_learn,
  input  logic [RESULT_W-1:0]          lkp_src_result,
  input  logic [TAG_W-1:0]             lkp_tag,

  // CAM probe
  output logic                         l1_valid,
  output logic [KEY_W-1:0]             l1_key,
  input  logic                         cam_hit,
  input  logic [RESULT_W-1:0]          cam_result,

  // Write requests and table writes
  input  logic                         ins_wr_req,
  input  logic [ID_W-1:0]              ins_wr_id,
  input  logic                         swp_wr_req,
  input  logic [ID_W-1:0]              swp_wr_id,
  input  logic                         cpu_wr_req,
  input  logic [ID_W-1:0]              cpu_wr_id,
  input  logic                         ins_wr_gnt,
  input  logic                         swp_wr_gnt,
  input  logic                         cpu_wr_gnt,
  input  logic                         tw_q_valid,
  input  logic [ID_W-1:0]              tw_q_id,
  output logic                         swp_wr_hold,

  // Arbiter, L1B
  output logic                         l1b_read,
  output logic [WAYS-1:0][INDEX_W-1:0] l1b_index,
  input  logic                         l1b_blocks_overdue,

  // Ways, L2 and L3
  output logic                         l2_read,
  output logic [WAYS-1:0][INDEX_W-1:0] l2_index,
  output logic [KEY_W-1:0]             l3_key,

  // Merge, L5
  output logic                         l5_valid,
  output logic [KEY_W-1:0]             l5_key,
  output logic                         l5_learn,
  output logic [RESULT_W-1:0]          l5_src_result,
  output logic [TAG_W-1:0]             l5_tag,
  output logic [WAYS-1:0][INDEX_W-1:0] l5_index,
  output logic                         l5_coalesced,
  output logic [1:0]                   l5_source,
  output logic                         l5_retain,
  output logic                         l5_from_retained,
  output logic                         l5_cam_hit,
  output logic [RESULT_W-1:0]          l5_cam_result
);

  // The hashes and the coalescing compare end in registers, and the arbiter
  // works from them in a stage of its own, L1B. Hash, arbitration and the
  // requesters' use of a grant do not fit together in one 840 ps cycle. The
  // stage costs one cycle of lookup latency (8, within the budget of 9).
  // Stage registers are numbered by the stage that reads them, 1 for L1B.
  localparam int L1B = 1;
  localparam int NEAREST = 4;
  localparam int LAST = 6;
  localparam int AGE_W = 8;

  logic                         in_learn;
  logic [RESULT_W-1:0]          in_src_result;
  logic [KEY_W-1:0]             hash_key;
  logic [TAG_W-1:0]             in_tag;

  logic [REQ_COUNT-1:0]         write_in_bucket;
  logic [NEAREST:L1B]           key_match;
  logic [NEAREST:L1B+1]         write_match;
  logic [NEAREST:L1B]           void_now;
  logic                         stage_coalesce;
  logic [1:0]                   source;
  logic                         retained_coalesce;
  logic                         retained_taken;
  logic                         coalesce;
  logic [REQ_COUNT-1:0]         write_granted;
  logic                         revoke;
  logic                         read_uncoalesced;
  logic [LAST:L1B]              slot_match;
  logic [LAST:L1B+1]            delete_stage_match;
  logic [LAST:L1B+1]            delete_stage_next;
  logic [ID_W-1:0]              delete_id_q;
  logic                         delete_in_bucket;
  logic                         delete_l1b_match;
  logic                         delete_moved;
  logic [WAYS-1:0][INDEX_W-1:0] l1_index;

  logic                         stage_valid [L1B:LAST];

  // The stage data are packed arrays, since their stages run on separate
  // clock gates and synthesis keeps an unpacked array written on several
  // clocks as a memory.
  logic [LAST:L1B][WAYS-1:0][INDEX_W-1:0] stage_index;
  logic [5:L1B][KEY_W-1:0]      stage_key;
  logic [5:L1B]                 stage_learn;
  logic [5:L1B][RESULT_W-1:0]   stage_src_result;
  logic [5:L1B][TAG_W-1:0]      stage_tag;
  logic [LAST:L1B]              stage_coalesced;
  logic [5:L1B][1:0]            stage_source;
  logic [LAST:L1B]              stage_from_retained;
  logic [LAST:L1B+1]            stage_retain;
  logic [5:L1B+1]               stage_cam_hit;
  logic [5:L1B+1][RESULT_W-1:0] stage_cam_result;
  logic                         stage_void [L1B+2:NEAREST];
  logic                         stage_read_l2;

  logic                         l1b_enable;
  logic                         l1b_clk;
  logic [5:L1B+1]               stage_enable;
  logic [5:L1B+1]               stage_clk;
  logic                         retained_enable;
  logic                         retained_clk;

  logic                         retained_valid;
  logic [KEY_W-1:0]             retained_key;
  logic [WAYS-1:0][INDEX_W-1:0] retained_index;
  logic                         retained_write;
  logic                         retained_usable;
  logic [LAST:L1B]              retained_user;
  logic [LAST:L1B+1]            retained_pending;
  logic                         retained_busy;
  logic                         retained_used;
  logic [AGE_W-1:0]             retained_age;
  logic [AGE_W-1:0]             retained_interval;
  logic                         retained_stale;
  logic                         overdue_before;
  logic                         retain_allowed;
  logic                         retain;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= lkp_valid && lkp_ready;
    end
  end

  always_ff @(posedge clk) begin
    l1_key <= lkp_key;
    in_learn <= lkp_learn;
    in_src_result <= lkp_src_result;
    in_tag <= lkp_tag;
  end

  // The hash has its own copy of the key, loaded only with a lookup, so
  // that its wide fanout does not share a driver with the CAM probe and the
  // coalescing compares. The enable also keeps synthesis from merging it
  // with l1_key. The hash feeds only logic qualified by l1_valid.
  always_ff @(posedge clk) begin
    if (lkp_valid) begin
      hash_key <= lkp_key;
    end
  end

  // Hashes
  fdb_hash u_hash (
    .key   (hash_key),
    .index (l1_index)
  );

  // Coalescing. A lookup's table result holds as of its L1B cycle. A write in
  // tw_q was granted in the cycle before, so from L2 on it voids the reuse of
  // this stage's result when it hits its bucket.
  for (genvar stage = L1B; stage <= NEAREST; stage++) begin : compare_stage
    assign key_match[stage] = stage_valid[stage] && stage_key[stage] == l1_key;
  end

  for (genvar stage = L1B + 1; stage <= NEAREST; stage++) begin : write_stage
    assign write_match[stage] = tw_q_valid && stage_index[stage][tw_q_id[ID_W-1:INDEX_W]] == tw_q_id[INDEX_W-1:0];
  end

  assign void_now[L1B] = 1'b0;
  assign void_now[L1B+1] = write_match[L1B+1];

  for (genvar stage = L1B + 2; stage <= NEAREST; stage++) begin : void_stage
    assign void_now[stage] = stage_void[stage] || write_match[stage];
  end

  always_comb begin
    stage_coalesce = 1'b0;
    source = '0;
    for (int stage = NEAREST; stage >= L1B; stage--) begin
      if (key_match[stage]) begin
        stage_coalesce = !void_now[stage];
        source = 2'(stage - L1B);
      end
    end
  end

  // The retained lookup serves only when no lookup ahead matches, since a
  // write that voids a nearer match voids the retained result too.
  assign retained_write = tw_q_valid && retained_index[tw_q_id[ID_W-1:INDEX_W]] == tw_q_id[INDEX_W-1:0];
  assign retained_usable = retained_valid && !retained_write;
  assign retained_coalesce = retained_usable && retained_key == l1_key && key_match == '0;
  assign retained_taken = retained_coalesce && !retain;
  assign coalesce = stage_coalesce || retained_taken;

  // A write granted while this lookup is in L1 is seen by tw_q only in L1B,
  // too late for the compare above. We note here which write requests hit
  // the lookup's buckets and, in L1B, make a coalesced lookup read after all
  // when one of them was granted. The grants are combined here into one
  // register, so that l1b_read and bank_free come straight from flops.
  assign write_in_bucket[REQ_INSERT] = ins_wr_req
                                     && l1_index[ins_wr_id[ID_W-1:INDEX_W]] == ins_wr_id[INDEX_W-1:0];
  assign delete_in_bucket = l1_index[swp_wr_id[ID_W-1:INDEX_W]] == swp_wr_id[INDEX_W-1:0];
  assign write_in_bucket[REQ_SWEEP] = swp_wr_req && delete_in_bucket;
  assign write_in_bucket[REQ_CPU] = cpu_wr_req
                                  && l1_index[cpu_wr_id[ID_W-1:INDEX_W]] == cpu_wr_id[INDEX_W-1:0];

  assign write_granted[REQ_INSERT] = ins_wr_gnt;
  assign write_granted[REQ_SWEEP] = swp_wr_gnt;
  assign write_granted[REQ_CPU] = cpu_wr_gnt;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_uncoalesced <= 1'b0;
      revoke <= 1'b0;
    end else begin
      read_uncoalesced <= l1_valid && !coalesce;
      revoke <= l1_valid && (write_in_bucket & write_granted) != '0;
    end
  end

  assign l1b_read = read_uncoalesced || revoke;
  assign l1b_index = stage_index[L1B];

  // Retained lookup. A retained key must be kept until it comes back. With
  // seven or more keys, replacing it in any refused cycle drops each one
  // just before its return, and the bank is never freed. So the retained
  // lookup is replaced only when it is stale (no use for more than twice the
  // interval between its last two uses), or in the first cycle of a wait
  // (l1b_blocks_overdue rising) when nothing has used it since the previous
  // wait began. The second rule covers a key that never came back and
  // intervals too long for the counter.
  //
  // A new lookup is never retained while one in L1B to L6 uses the old
  // result or waits to load it, so the result registers in the merge never
  // change under a user. A lookup in L1 that matches the old key in that
  // cycle reads its banks instead, which keeps the key compare off the
  // retain enable.
  for (genvar stage = L1B; stage <= LAST; stage++) begin : user_stage
    assign retained_user[stage] = stage_valid[stage] && stage_coalesced[stage] && stage_from_retained[stage];
  end

  for (genvar stage = L1B + 1; stage <= LAST; stage++) begin : pending_stage
    assign retained_pending[stage] = stage_valid[stage] && stage_retain[stage];
  end

  assign retained_busy = retained_user != '0 || retained_pending != '0;

  // Everything but the arbiter's flag comes from flops, so the retain
  // decision keeps a single gate after l1b_blocks_overdue.
  assign retain_allowed = l1b_read
                        && !retained_busy
                        && (!retained_valid || retained_stale || (!overdue_before && !retained_used));
  assign retain = l1b_blocks_overdue && retain_allowed;

  // Uses of the retained lookup. A new one is counted from its L2 cycle,
  // which keeps retain itself off these flops. The interval saturates, and a
  // saturated one never makes the lookup stale.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retained_age <= '0;
      retained_interval <= '0;
      retained_stale <= 1'b0;
    end else begin
      if (retained_pending[L1B+1]) begin
        retained_age <= '0;
        retained_interval <= '0;
      end else if (retained_user[L1B]) begin
        retained_age <= '0;
        retained_interval <= retained_age;
      end else if (retained_age != '1) begin
        retained_age <= retained_age + 1'b1;
      end

      retained_stale <= retained_interval != '0 && {1'b0, retained_age} > {retained_interval, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overdue_before <= 1'b0;
      retained_used <= 1'b0;
    end else begin
      overdue_before <= l1b_blocks_overdue;
      if (retained_pending[L1B+1]) begin
        retained_used <= 1'b0;
      end else if (retained_user[L1B]) begin
        retained_used <= 1'b1;
      end else if (l1b_blocks_overdue && !overdue_before) begin
        retained_used <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retained_valid <= 1'b0;
    end else if (retain) begin
      retained_valid <= 1'b1;
    end else if (retained_write) begin
      retained_valid <= 1'b0;
    end
  end

  // The retain decision comes too late for a gate, so the gate opens with
  // every lookup in L1B that reads, which retain implies.
  assign retained_enable = l1b_read;

  fdb_clock_gate u_retained_gate (
    .clk     (clk),
    .en      (retained_enable),
    .test_en (test_en),
    .gclk    (retained_clk)
  );

  always_ff @(posedge retained_clk) begin
    if (retain) begin
      retained_key <= stage_key[L1B];
      retained_index <= stage_index[L1B];
    end
  end

  // Pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = L1B; stage <= LAST; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
      stage_read_l2 <= 1'b0;
    end else begin
      stage_valid[L1B] <= l1_valid;
      for (int stage = L1B + 1; stage <= LAST; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
      stage_read_l2 <= l1b_read;
    end
  end

  // Stage data loads only with a valid lookup. Its values between lookups
  // are never used, since every reader here is qualified by stage_valid or
  // l1b_read, and the ways and the merge qualify theirs by l2_read, a way
  // flag or l6_valid.
  assign l1b_enable = l1_valid;

  fdb_clock_gate u_l1b_gate (
    .clk     (clk),
    .en      (l1b_enable),
    .test_en (test_en),
    .gclk    (l1b_clk)
  );

  always_ff @(posedge l1b_clk) begin
    stage_index[L1B] <= l1_index;
    stage_key[L1B] <= l1_key;
    stage_learn[L1B] <= in_learn;
    stage_src_result[L1B] <= in_src_result;
    stage_tag[L1B] <= in_tag;
    stage_coalesced[L1B] <= coalesce;
    stage_source[L1B] <= source;
    stage_from_retained[L1B] <= retained_taken;
  end

  for (genvar stage = L1B + 1; stage <= 5; stage++) begin : stage_data
    assign stage_enable[stage] = stage_valid[stage-1];

    fdb_clock_gate u_stage_gate (
      .clk     (clk),
      .en      (stage_enable[stage]),
      .test_en (test_en),
      .gclk    (stage_clk[stage])
    );

    always_ff @(posedge stage_clk[stage]) begin
      stage_index[stage] <= stage_index[stage-1];
      stage_from_retained[stage] <= stage_from_retained[stage-1];
      stage_key[stage] <= stage_key[stage-1];
      stage_learn[stage] <= stage_learn[stage-1];
      stage_src_result[stage] <= stage_src_result[stage-1];
      stage_tag[stage] <= stage_tag[stage-1];
      stage_source[stage] <= stage_source[stage-1];
    end
  end

  always_ff @(posedge stage_clk[L1B+1]) begin
    stage_coalesced[L1B+1] <= stage_coalesced[L1B] && !revoke;
    stage_retain[L1B+1] <= retain;
    stage_cam_hit[L1B+1] <= cam_hit;
    stage_cam_result[L1B+1] <= cam_result;
  end

  for (genvar stage = L1B + 2; stage <= 5; stage++) begin : stage_flags
    always_ff @(posedge stage_clk[stage]) begin
      stage_coalesced[stage] <= stage_coalesced[stage-1];
      stage_retain[stage] <= stage_retain[stage-1];
      stage_cam_hit[stage] <= stage_cam_hit[stage-1];
      stage_cam_result[stage] <= stage_cam_result[stage-1];
    end
  end

  // L6 stays on the free clock, since without the unread L6 index it is
  // only three flops.
  always_ff @(posedge clk) begin
    stage_index[LAST] <= stage_index[LAST-1];
    stage_from_retained[LAST] <= stage_from_retained[LAST-1];
    stage_coalesced[LAST] <= stage_coalesced[LAST-1];
    stage_retain[LAST] <= stage_retain[LAST-1];

    for (int stage = L1B + 2; stage <= NEAREST; stage++) begin
      stage_void[stage] <= void_now[stage-1];
    end
  end

  // Delete hold. A lookup in L1B that reads holds the delete's bank anyway,
  // but one that takes the retained result has no lookup ahead to hold the
  // delete for it, so we check L1B too.
  //
  // The compares end in registers, so that the write grant sees only their
  // OR. Each stage is compared a cycle early, with the id of that cycle, and
  // a delete whose id has just changed is held for one cycle.
  always_ff @(posedge clk) begin
    delete_id_q <= swp_wr_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delete_l1b_match <= 1'b0;
    end else begin
      delete_l1b_match <= l1_valid && delete_in_bucket;
    end
  end

  assign slot_match[L1B] = delete_l1b_match;

  assign delete_moved = swp_wr_id != delete_id_q;

  for (genvar stage = L1B + 1; stage <= LAST; stage++) begin : g_delete_match
    assign delete_stage_next[stage] = stage_valid[stage-1]
                                   && stage_index[stage-1][swp_wr_id[ID_W-1:INDEX_W]] == swp_wr_id[INDEX_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delete_stage_match <= '0;
    end else begin
      delete_stage_match <= delete_stage_next;
    end
  end

  assign slot_match[LAST:L1B+1] = delete_stage_match;

  assign swp_wr_hold = slot_match != '0 || delete_moved;

  // Outputs
  assign l2_read = stage_read_l2;
  assign l2_index = stage_index[2];
  assign l3_key = stage_key[3];
  assign l5_valid = stage_valid[5];
  assign l5_key = stage_key[5];
  assign l5_learn = stage_learn[5];
  assign l5_src_result = stage_src_result[5];
  assign l5_tag = stage_tag[5];
  assign l5_index = stage_index[5];
  assign l5_coalesced = stage_coalesced[5];
  assign l5_source = stage_source[5];
  assign l5_retain = stage_retain[5];
  assign l5_from_retained = stage_from_retained[5];
  assign l5_cam_hit = stage_cam_hit[5];
  assign l5_cam_result = stage_cam_result[5];

endmodule
