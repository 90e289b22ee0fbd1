// Directed cases for the clock-gated register groups of hearne_fdb
`timescale 1ns/1ps

module fdb_gate_cases_tb;

  // Run selection
  string test_name = "";

  localparam longint unsigned RANDOM_START = 64'h9e37_79b9_7f4a_7c15;

  // Lookups, each with what its answer must be
  localparam int EXPECT_HIT = 1;
  localparam int EXPECT_MISS = 2;

  typedef struct {
    bit          valid;
    logic [63:0] key;
    bit          learn;
    logic [23:0] source;
    int          expected;
    logic [23:0] result;
    logic [7:0]  tag;
    longint      issued;
  } lookup_t;

  `include "tests/fdb_bench_common.svh"

  // A key whose bucket in the slot's way is that slot, with the upper half given
  function automatic logic [63:0] key_for_slot(input logic [11:0] id, input logic [31:0] upper);
    logic [63:0] key;
    for (int attempt = 0; attempt < 200000; attempt++) begin
      key = {upper, 32'(random64())};
      if (bucket_of(key, int'(id[11:9])) == id[8:0])
        return key;
    end
    fail($sformatf("no key found for slot %h", id));
    return key;
  endfunction

  // Table commands
  task automatic table_command(input logic [1:0] operation);
    reg_write(REG_TBL_CMD, {30'd0, operation});
  endtask

  task automatic table_write(input logic [11:0] id, input logic [63:0] key, input logic [23:0] result);
    reg_write(REG_TBL_INDEX, {20'd0, id});
    reg_write(REG_TBL_KEY_LO, key[31:0]);
    reg_write(REG_TBL_KEY_HI, key[63:32]);
    reg_write(REG_TBL_RESULT, {7'd0, 1'b1, result});
    table_command(CMD_WRITE);
  endtask

  task automatic expect_slot(input logic [11:0] id, input logic [63:0] key, input logic [23:0] result,
                             input string name);
    logic [31:0] data;
    logic [63:0] found;
    reg_write(REG_TBL_INDEX, {20'd0, id});
    table_command(CMD_READ);
    reg_read(REG_TBL_RD_RESULT, data);
    reg_read(REG_TBL_RD_KEY_LO, found[31:0]);
    reg_read(REG_TBL_RD_KEY_HI, found[63:32]);
    if (!data[24] || found !== key || data[23:0] !== result)
      fail($sformatf("slot %h holds valid %0b key %h result %h, expected %s (key %h, result %h)",
                     id, data[24], found, data[23:0], name, key, result));
  endtask

  // Lookup driver
  // A lookup either has a cycle of its own or goes out in the next free
  // cycle.
  lookup_t scheduled_lookups [longint];
  lookup_t queued_lookups [$];

  function automatic lookup_t make_lookup(input logic [63:0] key, input bit learn, input logic [23:0] source,
                                          input int expected, input logic [23:0] result);
    lookup_t request;
    request.valid = 1'b1;
    request.key = key;
    request.learn = learn;
    request.source = source;
    request.expected = expected;
    request.result = result;
    request.tag = '0;
    request.issued = -1;
    return request;
  endfunction

  function automatic void schedule_lookup(input longint at_cycle, input lookup_t request);
    if (at_cycle <= cycle + 1)
      fail($sformatf("lookup scheduled for cycle %0d too late", at_cycle));
    else if (scheduled_lookups.exists(at_cycle))
      fail($sformatf("two lookups scheduled for cycle %0d", at_cycle));
    else
      scheduled_lookups[at_cycle] = request;
  endfunction

  always @(posedge clk) begin
    lookup_t next;
    next.valid = 1'b0;
    next.key = '0;
    next.learn = 1'b0;
    next.source = '0;
    next.tag = '0;
    if (scheduled_lookups.exists(cycle + 1)) begin
      next = scheduled_lookups[cycle + 1];
      scheduled_lookups.delete(cycle + 1);
    end else if (queued_lookups.size() > 0) begin
      next = queued_lookups.pop_front();
    end
    if (next.valid) begin
      next.tag = next_tag;
      next_tag = next_tag + 8'd1;
    end
    driven_lookup <= next;
    lkp_valid <= next.valid;
    lkp_key <= next.key;
    lkp_learn <= next.learn;
    lkp_src_result <= next.source;
    lkp_tag <= next.tag;
  end

  // Lookup checks
  always @(posedge clk) begin
    lookup_t accepted;
    lookup_t answered;
    if (monitors_on) begin
      if (lkp_valid && !lkp_ready)
        fail("lookup presented with lkp_ready low");

      if (lkp_valid && lkp_ready)
        accept_lookup(accepted);

      if (take_response(answered)) begin
        if (!rsp_hit && rsp_result !== 24'd0)
          fail($sformatf("miss of key %h with result %h", answered.key, rsp_result));
        if (answered.expected == EXPECT_HIT && !rsp_hit)
          fail($sformatf("key %h presented in cycle %0d missed, must hit", answered.key, answered.issued));
        else if (answered.expected == EXPECT_HIT && rsp_result !== answered.result)
          fail($sformatf("key %h hit with result %h, expected %h", answered.key, rsp_result,
                         answered.result));
        if (answered.expected == EXPECT_MISS && rsp_hit)
          fail($sformatf("key %h presented in cycle %0d hit with result %h, must miss", answered.key,
                         answered.issued, rsp_result));
      end

      drop_unanswered();
    end
  end

  task automatic wait_lookups_done();
    while (scheduled_lookups.size() > 0 || queued_lookups.size() > 0)
      @(posedge clk);
    repeat (LOOKUP_LATENCY + 2)
      @(posedge clk);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  // Learn queue and pending inserts empty, from STATUS[5:1] and [11:7]
  task automatic wait_learning_idle(input int limit, output bit idle);
    logic [31:0] status;
    longint start;
    start = cycle;
    idle = 1'b0;
    while (!idle && cycle - start <= limit) begin
      reg_read(REG_STATUS, status);
      idle = status[6:1] == 0 && status[11:7] == 0;
    end
    if (!idle)
      fail($sformatf("learn queue and pending inserts not empty %0d cycles on (STATUS %h)", limit, status));
  endtask

  // Sweeper schedule
  // After a core reset the sweeper reads word 0 first, then one word every
  // SWEEP_INTERVAL cycles while no word has delete candidates.
  int     sweep_interval = 256;
  longint sweep_start = 0;
  localparam int SWEEP_DELAY = 4;

  function automatic longint sweep_visit(input int word, input int pass);
    return sweep_start + (128 * longint'(pass) + longint'(word)) * sweep_interval;
  endfunction

  // Bit writes to the held word
  // The first pass makes every entry stale. In each later pass every entry
  // is hit once before its visit: one entry of each near word a few cycles
  // ahead of the sweeper, and three entries of far words after it, so that
  // the hit writes back up in the places while the sweeper folds the near
  // words. An entry hit between two visits must outlive the second, so
  // every lookup must hit and nothing may be aged. The lead of the near hits
  // changes from pass to pass, since which place a bit write takes depends
  // on the cycle in which it meets the sweeper.
  localparam int NEAR_FIRST = 8;
  localparam int NEAR_COUNT = 24;
  localparam int FAR_FIRST = 40;
  localparam int FAR_COUNT = 3 * NEAR_COUNT;
  localparam int FOLD_PASSES = 5;
  localparam logic [23:0] FOLD_RESULT = 24'h3c5a96;

  task automatic run_place_fold();
    logic [31:0] upper;
    logic [63:0] near_keys[$];
    logic [63:0] far_keys[$];
    logic [11:0] id;
    int          lead;
    longint      stream_start;
    longint      last_check;

    // Entries written with the sweeper stopped get hit = 1
    sweep_interval = 4;
    reg_write(REG_SWEEP_INTERVAL, sweep_interval);
    upper = 32'(random64());
    reg_write(REG_TBL_KEY_HI, upper);
    reg_write(REG_TBL_RESULT, {7'd0, 1'b1, FOLD_RESULT});
    for (int k = 0; k < NEAR_COUNT + FAR_COUNT; k++) begin
      int word;
      word = k < NEAR_COUNT ? NEAR_FIRST + k : FAR_FIRST + k - NEAR_COUNT;
      id = {7'(word), 5'((7 * word + 3) % 32)};
      if (k < NEAR_COUNT)
        near_keys.push_back(key_for_slot(id, upper));
      else
        far_keys.push_back(key_for_slot(id, upper));
      reg_write(REG_TBL_INDEX, {20'd0, id});
      reg_write(REG_TBL_KEY_LO, k < NEAR_COUNT ? near_keys[k][31:0] : far_keys[k - NEAR_COUNT][31:0]);
      table_command(CMD_WRITE);
    end

    reg_write(REG_CTRL, 32'h3);
    sweep_start = axi_handshake_cycle + SWEEP_DELAY;
    note($sformatf("sweeper started, word 0 read at about cycle %0d", sweep_start));

    // Near word k is hit "lead" cycles before its read, three far entries
    // in the cycles after
    for (int pass = 1; pass <= FOLD_PASSES; pass++) begin
      lead = 8 + 2 * pass;
      stream_start = sweep_visit(NEAR_FIRST, pass) - lead;
      for (int k = 0; k < NEAR_COUNT; k++) begin
        schedule_lookup(stream_start + 4 * k,
                        make_lookup(near_keys[k], 1'b0, 24'd0, EXPECT_HIT, FOLD_RESULT));
        for (int j = 0; j < 3; j++)
          schedule_lookup(stream_start + 4 * k + 1 + j,
                          make_lookup(far_keys[3 * k + j], 1'b0, 24'd0, EXPECT_HIT, FOLD_RESULT));
      end
      wait_until(stream_start + 4 * NEAR_COUNT);
    end

    // Each entry once more, halfway between its last two visits
    for (int k = 0; k < NEAR_COUNT; k++)
      schedule_lookup(sweep_visit(NEAR_FIRST + k, FOLD_PASSES) + 256,
                      make_lookup(near_keys[k], 1'b0, 24'd0, EXPECT_HIT, FOLD_RESULT));
    for (int k = 0; k < FAR_COUNT; k++)
      schedule_lookup(sweep_visit(FAR_FIRST + k, FOLD_PASSES) + 256,
                      make_lookup(far_keys[k], 1'b0, 24'd0, EXPECT_HIT, FOLD_RESULT));
    last_check = sweep_visit(FAR_FIRST + FAR_COUNT - 1, FOLD_PASSES) + 256;
    wait_until(last_check + LOOKUP_LATENCY + 2);

    // No entry was idle for a whole pass, so nothing may have been deleted
    expect_register(REG_CNT_AGED, 32'hffff_ffff, 0, "CNT_AGED");
  endtask

  // Free-way mask narrowed by a verify read
  // Insert A takes way 0 of its key. Insert B, of a key with the same way 0
  // bucket and only ways 0 and 1 empty at its lookup, waits while a stream of
  // absent keys holds its way 1 bank. Once A is written, B can claim only
  // way 0, finds A there, and must drop way 0 from its mask. The occupancy
  // counters tie ways 0 and 1, so an insert that kept way 0 would claim it
  // again when the stream ends, and never be written.
  localparam int STREAM_LENGTH = 64;

  task automatic run_verify_narrow();
    logic [63:0] key_a;
    logic [63:0] key_b;
    logic [63:0] key_p;
    logic [63:0] key;
    logic [8:0]  index_a0;
    logic [8:0]  index_b1;
    logic [8:0]  index_p0;
    logic [8:0]  index_p1;
    bit          idle;

    // Keys
    key_a = random64();
    index_a0 = bucket_of(key_a, 0);
    do
      key_b = random64();
    while (bucket_of(key_b, 0) != index_a0);
    index_b1 = bucket_of(key_b, 1);
    do begin
      key_p = random64();
      index_p0 = bucket_of(key_p, 0);
      index_p1 = bucket_of(key_p, 1);
    end while (index_p0 == index_a0 || index_p1 == index_b1);

    // Insert P goes to way 1, since its way 0 bucket is taken, and ties the
    // way 0 and way 1 counters once A is in
    key = key_for_slot({3'd0, index_p0}, 32'(random64()));
    table_write({3'd0, index_p0}, key, source_of(key));
    schedule_lookup(cycle + 4, make_lookup(key_p, 1'b1, source_of(key_p), EXPECT_MISS, 24'd0));
    wait_lookups_done();
    wait_learning_idle(200, idle);
    expect_slot({3'd1, index_p1}, key_p, source_of(key_p), "insert P");

    // B's buckets in ways 2 to 7 taken by CPU writes, which leave the
    // occupancy counters alone
    for (int way = 2; way < 8; way++) begin
      logic [11:0] id;
      id = {3'(way), bucket_of(key_b, way)};
      key = key_for_slot(id, 32'(random64()));
      table_write(id, key, source_of(key));
    end

    // A and B learned back to back, then the stream. B enters the pending
    // inserts while A still holds entry 0.
    queued_lookups.push_back(make_lookup(key_a, 1'b1, source_of(key_a), EXPECT_MISS, 24'd0));
    queued_lookups.push_back(make_lookup(key_b, 1'b1, source_of(key_b), EXPECT_MISS, 24'd0));
    for (int i = 0; i < STREAM_LENGTH; i++) begin
      logic [8:0] index_0;
      logic [8:0] index_1;
      do begin
        key = random64();
        index_0 = bucket_of(key, 0);
        index_1 = bucket_of(key, 1);
      end while (index_1[8] != index_b1[8] || index_0[8] == index_a0[8]);
      queued_lookups.push_back(make_lookup(key, 1'b0, 24'd0, EXPECT_MISS, 24'd0));
    end

    // While the stream holds way 1, A is written and B waits
    repeat (40)
      @(posedge clk);
    expect_register(REG_CNT_INSERTS, 32'hffff_ffff, 2, "CNT_INSERTS while the stream holds B's way 1 bank");
    expect_register(REG_STATUS, 32'h0000_0ffe, 32'h0000_0080, "STATUS queue and CAM levels while the stream runs");
    wait_lookups_done();

    // B must then be written to way 1
    wait_learning_idle(400, idle);
    expect_register(REG_CNT_INSERTS, 32'hffff_ffff, 3, "CNT_INSERTS");
    expect_register(REG_CNT_BUCKET_FULL, 32'hffff_ffff, 0, "CNT_BUCKET_FULL");
    expect_slot({3'd0, index_a0}, key_a, source_of(key_a), "insert A");
    expect_slot({3'd1, index_b1}, key_b, source_of(key_b), "insert B");
    queued_lookups.push_back(make_lookup(key_a, 1'b0, 24'd0, EXPECT_HIT, source_of(key_a)));
    queued_lookups.push_back(make_lookup(key_b, 1'b0, 24'd0, EXPECT_HIT, source_of(key_b)));
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("period_ns=%f", period_ns))
      note("no +period_ns given, using 0.84 ns");
    $display("run %s, period %0.3f ns", test_name, period_ns);

    foreach (h3_rows[i])
      h3_rows[i] = '0;
    $readmemh("tests/cases/h3_rows.hex", h3_rows);
    if (h3_rows[0] == '0 || h3_rows[71] == '0)
      fail("hash rows in tests/cases/h3_rows.hex not loaded");

    start_clock_and_reset();
    monitors_on = 1'b1;

    case (test_name)
      "place_fold":    run_place_fold();
      "verify_narrow": run_verify_narrow();
      default:         fail($sformatf("unknown run %s", test_name));
    endcase

    wait_lookups_done();
    if (inflight.size() > 0)
      fail($sformatf("%0d lookups unanswered at the end", inflight.size()));
    $display("run %s: %0d lookups answered in %0d cycles", test_name, answered_lookups, cycle);
    finish_with_verdict();
  end

endmodule
