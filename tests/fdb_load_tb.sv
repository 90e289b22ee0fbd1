// Half-load bench of hearne_fdb: the workload's key mix at about 0.5 lookups per cycle
`timescale 1ns/1ps

module fdb_load_tb;

  // Run options
  string           test_name = "half-load";
  longint unsigned seed = 1;

  localparam longint unsigned RANDOM_START = 64'h9e37_79b9_7f4a_7c15;

  // Lookups
  typedef enum int {KIND_NEW, KIND_ABSENT, KIND_POOL} kind_t;

  typedef struct {
    logic [63:0] key;
    bit          learn;
    kind_t       kind;
    logic [7:0]  tag;
    longint      issued;
  } lookup_t;

  `include "tests/fdb_bench_common.svh"

  // Draws below a limit
  function automatic int random_below(input int limit);
    return int'(random64() % longint'(limit));
  endfunction

  // Table model
  // A key is "learned" once a learn-flagged lookup of it missed. A hit
  // answered at cycle t proves the entry present, and the sweeper deletes
  // it at its second visit after t at the earliest. The visits of one word
  // come 128 intervals apart, so lookups issued up to t + 128 * interval - 16
  // must hit.
  localparam int SWEEP_INTERVAL = 4;
  localparam longint AGING_WINDOW = 128 * SWEEP_INTERVAL - 16;
  localparam int POOL_LIMIT = 1500;

  typedef struct {
    bit     learned;
    longint must_hit_from;
    longint must_hit_to;
  } key_state_t;

  key_state_t  table_model [logic [63:0]];
  bit          keys_used [logic [63:0]];
  logic [63:0] key_pool [$];

  function automatic logic [63:0] fresh_key();
    logic [63:0] key;
    do
      key = random64();
    while (keys_used.exists(key));
    keys_used[key] = 1'b1;
    return key;
  endfunction

  // Lookup driver
  bit traffic_on = 1'b0;
  int rate_percent = 50;
  int new_key_percent = 10;
  int absent_key_percent = 6;

  always @(posedge clk) begin
    lookup_t next;
    bit      valid;
    int      pick;
    valid = traffic_on && random_below(100) < rate_percent;
    next.key = '0;
    next.learn = 1'b0;
    next.kind = KIND_ABSENT;
    next.tag = '0;
    next.issued = -1;
    if (valid) begin
      pick = random_below(100);
      if (pick < new_key_percent || key_pool.size() == 0) begin
        next.key = fresh_key();
        next.learn = 1'b1;
        next.kind = KIND_NEW;
        key_pool.push_back(next.key);
        if (key_pool.size() > POOL_LIMIT)
          void'(key_pool.pop_front());
      end else if (pick < new_key_percent + absent_key_percent) begin
        next.key = fresh_key();
        next.kind = KIND_ABSENT;
      end else begin
        next.key = key_pool[random_below(key_pool.size())];
        next.learn = 1'b1;
        next.kind = KIND_POOL;
      end
      next.tag = next_tag;
      next_tag = next_tag + 8'd1;
    end
    driven_lookup <= next;
    lkp_valid <= valid;
    lkp_key <= next.key;
    lkp_learn <= next.learn;
    lkp_src_result <= valid ? source_of(next.key) : 24'd0;
    lkp_tag <= next.tag;
  end

  // Lookup checks against the table model
  bit      measure_window = 1'b0;
  longint  measured_cycles = 0;
  longint  measured_lookups = 0;
  longint  accepted_lookups = 0;
  longint  answered_hits = 0;
  longint  must_hit_checks = 0;
  longint  absent_checks = 0;
  int      kind_count [3] = '{0, 0, 0};

  function automatic void judge(input lookup_t request, input bit hit, input logic [23:0] result);
    key_state_t state;
    if (table_model.exists(request.key)) begin
      state = table_model[request.key];
    end else begin
      state.learned = 1'b0;
      state.must_hit_from = 0;
      state.must_hit_to = -1;
    end

    if (hit && !state.learned)
      fail($sformatf("key %h (%s) hit but was never learned", request.key, request.kind.name()));
    else if (hit && result !== source_of(request.key))
      fail($sformatf("key %h hit with result %h, learned %h", request.key, result, source_of(request.key)));
    if (!hit && result !== 24'd0)
      fail($sformatf("miss of key %h with result %h", request.key, result));
    if (request.kind == KIND_ABSENT)
      absent_checks++;

    if (request.issued >= state.must_hit_from && request.issued <= state.must_hit_to) begin
      must_hit_checks++;
      if (!hit)
        fail($sformatf("key %h missed, present until cycle %0d (issued %0d)", request.key,
                       state.must_hit_to, request.issued));
    end

    if (hit && state.learned) begin
      if (state.must_hit_to < request.issued)
        state.must_hit_from = request.issued;
      if (cycle + AGING_WINDOW > state.must_hit_to)
        state.must_hit_to = cycle + AGING_WINDOW;
    end
    if (!hit && request.learn)
      state.learned = 1'b1;
    if (state.learned)
      table_model[request.key] = state;
  endfunction

  always @(posedge clk) begin
    lookup_t answered;
    if (monitors_on) begin
      if (!lkp_ready)
        fail("lkp_ready low after the table initialization");

      if (measure_window) begin
        measured_cycles++;
        if (lkp_valid && lkp_ready)
          measured_lookups++;
      end

      if (lkp_valid && lkp_ready) begin
        lookup_t accepted;
        accept_lookup(accepted);
        accepted_lookups++;
        kind_count[int'(accepted.kind)]++;
      end

      if (take_response(answered)) begin
        judge(answered, rsp_hit, rsp_result);
        if (rsp_hit)
          answered_hits++;
      end

      drop_unanswered();
    end
  end

  // Pass-through traffic and check, three cycles deep
  logic [512:0] passthrough_history [0:2];
  int           passthrough_filled = 0;
  longint       passthrough_checked = 0;

  always @(posedge clk) begin
    logic [511:0] data;
    for (int word = 0; word < 8; word++)
      data[64 * word +: 64] = random64();
    pt_in_data <= data;
    pt_in_valid <= data[0] ^ data[77];

    if (passthrough_filled >= 3) begin
      passthrough_checked++;
      if ({pt_out_valid, pt_out_data} !== passthrough_history[2])
        fail("pass-through output differs from the input three cycles before");
    end
    passthrough_history[2] = passthrough_history[1];
    passthrough_history[1] = passthrough_history[0];
    passthrough_history[0] = {pt_in_valid, pt_in_data};
    if (passthrough_filled < 3)
      passthrough_filled++;
  end

  // CPU register reads beside the traffic
  bit     cpu_on = 1'b0;
  longint cpu_reads = 0;
  longint last_lookup_count = 0;

  task automatic cpu_reads_until_stopped();
    logic [31:0] data;
    while (cpu_on) begin
      case (random_below(3))
        0: begin
          reg_read(REG_STATUS, data);
          if (!data[0])
            fail($sformatf("STATUS.init_done low in operation (%h)", data));
        end
        1: begin
          reg_read(REG_CNT_LOOKUPS, data);
          if (longint'(data) < last_lookup_count)
            fail($sformatf("CNT_LOOKUPS went back from %0d to %0d", last_lookup_count, data));
          last_lookup_count = data;
        end
        default: begin
          reg_read(REG_ID, data);
          if (data !== ID_VALUE)
            fail($sformatf("ID reads %h", data));
        end
      endcase
      cpu_reads++;
      repeat (20 + random_below(60))
        @(posedge clk);
    end
  endtask

  task automatic drain();
    traffic_on = 1'b0;
    repeat (LOOKUP_LATENCY + 4)
      @(posedge clk);
  endtask

  // Main sequence
  localparam int WARM_UP_CYCLES = 600;
  localparam int WINDOW_CYCLES = 4000;

  initial begin
    longint      answered_at_clear;
    longint      hits_at_clear;
    logic [31:0] data;
    real         lookups_per_cycle;

    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("no +period_ns given, using 0.84 ns");
    random_state = random_state ^ (seed * 64'h2545_f491_4f6c_dd1d);
    if (random_state == 0)
      random_state = 1;
    $display("half-load run, seed %0d, period %0.3f ns", seed, period_ns);

    start_clock_and_reset();
    monitors_on = 1'b1;

    // Sweeper at the workload's interval, learning on
    reg_write(REG_SWEEP_INTERVAL, SWEEP_INTERVAL);
    reg_write(REG_CTRL, 32'h3);

    // Warm-up fills the table
    new_key_percent = 20;
    absent_key_percent = 5;
    traffic_on = 1'b1;
    repeat (WARM_UP_CYCLES)
      @(posedge clk);

    // Counters from a quiet point
    drain();
    reg_write(REG_CNT_LOOKUPS, 32'd0);
    reg_write(REG_CNT_HITS, 32'd0);
    answered_at_clear = answered_lookups;
    hits_at_clear = answered_hits;

    // Half load with the workload's mix
    new_key_percent = 10;
    absent_key_percent = 6;
    traffic_on = 1'b1;
    cpu_on = 1'b1;
    fork
      cpu_reads_until_stopped();
    join_none
    @(posedge clk);
    measure_window = 1'b1;
    repeat (WINDOW_CYCLES)
      @(posedge clk);
    measure_window = 1'b0;
    cpu_on = 1'b0;
    drain();
    while (axi_busy)
      @(posedge clk);

    // Counters and checks
    reg_read(REG_CNT_LOOKUPS, data);
    if (longint'(data) != answered_lookups - answered_at_clear)
      fail($sformatf("CNT_LOOKUPS is %0d, %0d lookups answered", data, answered_lookups - answered_at_clear));
    reg_read(REG_CNT_HITS, data);
    if (longint'(data) != answered_hits - hits_at_clear)
      fail($sformatf("CNT_HITS is %0d, %0d hits answered", data, answered_hits - hits_at_clear));
    reg_read(REG_CNT_INSERTS, data);
    $display("inserts since reset: %0d", data);
    if (data == 0)
      fail("no learned key was inserted");
    reg_read(REG_CNT_AGED, data);
    $display("entries aged since reset: %0d", data);
    if (data == 0)
      fail("the sweeper deleted no entry");

    lookups_per_cycle = real'(measured_lookups) / real'(measured_cycles);
    $display("window: %0d lookups in %0d cycles; %0d answered in all, %0d hits (%0d new, %0d absent, %0d pool)",
             measured_lookups, measured_cycles, answered_lookups, answered_hits,
             kind_count[0], kind_count[1], kind_count[2]);
    $display("checks: %0d lookups inside a presence window, %0d absent keys, %0d register reads, pass-through in %0d cycles",
             must_hit_checks, absent_checks, cpu_reads, passthrough_checked);
    if (inflight.size() > 0)
      fail($sformatf("%0d lookups unanswered at the end", inflight.size()));
    if (must_hit_checks == 0 || absent_checks == 0 || cpu_reads == 0 || passthrough_checked < 100)
      fail("a check had nothing to judge");
    if (lookups_per_cycle < 0.45 || lookups_per_cycle > 0.55)
      fail($sformatf("%0.3f lookups per cycle, intended 0.45 to 0.55", lookups_per_cycle));
    $display("FIGURE lookups_per_cycle %0.3f", lookups_per_cycle);
    $display("FIGURE cycles %0d", cycle);
    finish_with_verdict();
  end

endmodule
