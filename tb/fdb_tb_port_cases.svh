// Port cases: retained lookup period and reset entry phase

  // Run: retain_period
  // Keys whose bucket in the given way lies in the given bank
  task automatic keys_on_bank(input int count, input int way, input bit bank, output logic [63:0] keys[$]);
    keys.delete();
    for (int i = 0; i < count; i++)
      keys.push_back(key_with_signature(8'(bank) << way, 8'd1 << way));
  endtask

  // A slot of that bank outside the buckets of the keys
  function automatic logic [11:0] slot_off_keys(input logic [63:0] keys[$], input int way, input bit bank);
    logic [7:0] word;
    bit         taken;
    do begin
      word = 8'(random64());
      taken = 1'b0;
      foreach (keys[i])
        if (bucket_of(keys[i], way) == {bank, word})
          taken = 1'b1;
    end while (taken);
    return {3'(way), bank, word};
  endfunction

  task automatic start_stream(input logic [63:0] keys[$]);
    stream_keys = keys;
    stream_position = 0;
    stream_learn = 1'b0;
    traffic = TRAFFIC_STREAM;
  endtask

  task automatic stop_stream();
    traffic = TRAFFIC_IDLE;
    wait_lookups_done();
  endtask

  // A table read waits 16 cycles and is refused once more, so the lookup that
  // holds its bank then is retained. The next lookup of that key, one period
  // later, leaves the bank free. That adds 16 + period cycles to the 16 of a
  // read whose bank is free, and one more for the aclken phase of the response.
  function automatic longint retained_read_bound(input int period);
    return 16 + 16 + period + 1;
  endfunction

  function automatic void check_read_beside(input table_entry_t entry, input logic [11:0] target_id,
                                             input logic [63:0] target, input int period);
    longint took;
    took = entry.ended - entry.started;
    if (entry.response !== AXI_OKAY)
      fail($sformatf("CPU read of slot %h beside %0d keys repeating on its bank answered %0d after %0d cycles",
                     target_id, period, entry.response, took));
    else if (took > retained_read_bound(period))
      fail($sformatf("CPU read of slot %h beside %0d keys repeating on its bank took %0d cycles, at most %0d allowed",
                     target_id, period, took, retained_read_bound(period)));
    else if (!entry.valid || entry.key !== target)
      fail($sformatf("CPU read of slot %h gives key %h valid %0d, expected %h", target_id, entry.key,
                     entry.valid, target));
  endfunction

  task automatic read_beside_period(input int period, input int way, input bit bank);
    logic [63:0]  keys[$];
    logic [63:0]  target;
    logic [11:0]  target_id;
    table_entry_t entry;

    keys_on_bank(period, way, bank, keys);
    target_id = slot_off_keys(keys, way, bank);
    target = key_for_bucket(way, target_id[8:0]);
    table_write_ok(target_id, target, source_of(target), 1'b1, 1'b0);

    start_stream(keys);
    wait_cycles(12);
    table_read(target_id, entry, 1'b0);
    stop_stream();

    $display("%0d keys on bank %0d of way %0d: CPU read of slot %h answered %0d after %0d cycles",
             period, bank, way, target_id, entry.response, entry.ended - entry.started);
    check_read_beside(entry, target_id, target, period);
    expect_counter(REG_CNT_CPU_TIMEOUT, 0, $sformatf("CNT_CPU_TIMEOUT after the read beside %0d keys", period));
    reg_write(REG_CNT_CPU_TIMEOUT, 32'd0);
  endtask

  // Sweeper reads and deletes in a bank held by repeating keys
  // Two idle entries sit in bank 0 of way 0 and bank 1 of way 7, so the
  // second visit to their words comes early and late in the second pass.
  // Around each of these visits seven or sixteen keys repeat on that bank.
  // A candidate that waits longer than 64 cycles is skipped, and with the
  // retained lookup freeing the bank once a period none may be.
  task automatic sweep_beside_periods();
    logic [63:0] first_keys[$];
    logic [63:0] second_keys[$];
    logic [63:0] first_idle;
    logic [63:0] second_idle;
    logic [11:0] first_id;
    logic [11:0] second_id;
    longint      first_visit;
    longint      second_visit;

    keys_on_bank(7, 0, 1'b0, first_keys);
    keys_on_bank(16, 7, 1'b1, second_keys);
    first_id = slot_off_keys(first_keys, 0, 1'b0);
    second_id = slot_off_keys(second_keys, 7, 1'b1);
    first_idle = key_for_bucket(0, first_id[8:0]);
    second_idle = key_for_bucket(7, second_id[8:0]);
    table_write_ok(first_id, first_idle, source_of(first_idle), 1'b1, 1'b0);
    table_write_ok(second_id, second_idle, source_of(second_idle), 1'b1, 1'b0);
    start_sweeper(4);
    counters_clear();
    first_visit = sweep_visit(first_id[11:5], 1);
    second_visit = sweep_visit(second_id[11:5], 1);

    wait_until(first_visit - 60);
    start_stream(first_keys);
    wait_until(first_visit + 150);
    stop_stream();
    expect_counter(REG_CNT_SWEEP_SKIP, 0, "CNT_SWEEP_SKIP after a visit beside seven repeating keys");
    expect_counter(REG_CNT_AGED, 1, "CNT_AGED after a visit beside seven repeating keys");
    model_gone(first_idle);
    look_up_all('{first_idle});

    wait_until(second_visit - 60);
    start_stream(second_keys);
    wait_until(second_visit + 150);
    stop_stream();
    expect_counter(REG_CNT_SWEEP_SKIP, 0, "CNT_SWEEP_SKIP after a visit beside sixteen repeating keys");
    expect_counter(REG_CNT_AGED, 2, "CNT_AGED after a visit beside sixteen repeating keys");
    model_gone(second_idle);
    look_up_all('{second_idle});
  endtask

  // Retained key back once after a long pause
  // Its last interval, over 128 cycles, never makes it stale. The first read
  // beside the second group may time out, since the key came back after the
  // previous wait began. The second read starts a wait with no lookup of the
  // key since the first began, so the lookup holding the bank must replace it.
  task automatic reads_after_retained_key_stops(input int way, input bit bank);
    logic [63:0]  first_keys[$];
    logic [63:0]  second_keys[$];
    logic [63:0]  all_keys[$];
    logic [63:0]  target;
    logic [11:0]  target_id;
    table_entry_t entry;
    longint       timeouts;

    keys_on_bank(6, way, bank, first_keys);
    keys_on_bank(6, way, bank, second_keys);
    all_keys = {first_keys, second_keys};

    // The write must miss the buckets of the retained key, which would drop it
    target_id = slot_off_keys(all_keys, way, bank);
    target = key_for_bucket(way, target_id[8:0]);
    table_write_ok(target_id, target, source_of(target), 1'b1, 1'b0);

    // First group
    start_stream(first_keys);
    wait_cycles(12);
    table_read(target_id, entry, 1'b0);
    stop_stream();
    $display("first group on bank %0d of way %0d: CPU read of slot %h answered %0d after %0d cycles",
             bank, way, target_id, entry.response, entry.ended - entry.started);
    check_read_beside(entry, target_id, target, 6);

    // One lookup of each key after the pause
    wait_cycles(200);
    look_up_all(first_keys);

    // Second group, two reads
    start_stream(second_keys);
    wait_cycles(12);
    table_read(target_id, entry, 1'b0);
    $display("second group, first read: answered %0d after %0d cycles", entry.response,
             entry.ended - entry.started);
    if (entry.response === AXI_OKAY && (!entry.valid || entry.key !== target))
      fail($sformatf("CPU read of slot %h gives key %h valid %0d, expected %h", target_id, entry.key,
                     entry.valid, target));
    else if (entry.response !== AXI_OKAY && entry.response !== AXI_SLVERR)
      fail($sformatf("first CPU read beside the second group answered %0d", entry.response));
    timeouts = entry.response === AXI_SLVERR ? 1 : 0;

    table_read(target_id, entry, 1'b0);
    stop_stream();
    $display("second group, second read: answered %0d after %0d cycles", entry.response,
             entry.ended - entry.started);
    check_read_beside(entry, target_id, target, 6);
    expect_counter(REG_CNT_CPU_TIMEOUT, timeouts, "CNT_CPU_TIMEOUT after the reads beside the second group");
    reg_write(REG_CNT_CPU_TIMEOUT, 32'd0);
  endtask

  task automatic run_retain_period();
    int periods[$] = '{5, 6, 7, 8, 10, 16};

    watchdog_cycles = cycle + 9000;
    wait_until_ready();
    set_ctrl(1'b0, 1'b0);
    sweep_beside_periods();

    set_ctrl(1'b0, 1'b0);
    set_cpu_timeout(1024);
    counters_clear();
    foreach (periods[i])
      read_beside_period(periods[i], i + 1, 1'(i));

    reads_after_retained_key_stops(7, 1'b0);
  endtask

  // Run: reset_phase
  // The master here holds bready and rready low so that responses wait on the
  // pins, which the engines of the AXI master never do.
  longint     phase_aw_taken = -1;
  longint     phase_w_taken = -1;
  longint     phase_ar_taken = -1;
  int         phase_b_count = 0;
  int         phase_r_count = 0;
  logic [1:0] phase_bresp = '0;
  logic [1:0] phase_rresp = '0;
  logic [31:0] phase_rdata = '0;
  bit         phase_checks_on = 1'b0;

  always @(posedge clk) begin
    if (aclken) begin
      if (axi_awvalid && axi_awready)
        phase_aw_taken = cycle;
      if (axi_wvalid && axi_wready)
        phase_w_taken = cycle;
      if (axi_arvalid && axi_arready)
        phase_ar_taken = cycle;
      if (axi_bvalid && axi_bready) begin
        phase_b_count++;
        phase_bresp = axi_bresp;
      end
      if (axi_rvalid && axi_rready) begin
        phase_r_count++;
        phase_rresp = axi_rresp;
        phase_rdata = axi_rdata;
      end
    end
  end

  // Ready and valid outputs from the third cycle after a pin falls until the
  // logic leaves the reset, three cycles after the pin rises
  function automatic bit in_reset_from_third(input longint fall, input longint rise, input longint k);
    if (rise < fall)
      return k >= fall + 3;
    return k >= fall + 3 && k <= rise + 2;
  endfunction

  always @(posedge clk) begin
    longint latest_fall;
    latest_fall = core_fall_edge > axi_fall_edge ? core_fall_edge : axi_fall_edge;
    if (phase_checks_on
        && (in_reset_from_third(core_fall_edge, core_rise_edge, cycle)
            || in_reset_from_third(axi_fall_edge, axi_rise_edge, cycle))
        && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
      fail($sformatf("AXI ready or valid high in cycle %0d after a reset pin fell (aw %0b w %0b ar %0b b %0b r %0b)",
                     cycle - latest_fall, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
  end

  // Pins change at a fixed point between clock edges
  task automatic phase_step();
    @(posedge clk);
    #(period_ns * 0.4);
  endtask

  task automatic master_idle();
    master_awvalid = 1'b0;
    master_wvalid = 1'b0;
    master_arvalid = 1'b0;
    master_bready = 1'b0;
    master_rready = 1'b0;
  endtask

  // With pending set, a write and a read from before the reset have their
  // responses waiting on the pins when it falls, else the port is idle.
  task automatic reset_at_phase(input bit axi_pin, input bit aclken_level, input bit pending);
    string       label;
    logic [31:0] index_value;
    logic [31:0] key_value;
    logic [31:0] data;
    longint      start;
    longint      fall;
    longint      rise;
    int          b_before;
    int          r_before;
    int          waited;

    label = axi_pin ? "aresetn" : "rst_n";
    label = $sformatf("%s falling with aclken %0b", label, aclken_level);
    if (pending)
      label = {label, ", responses waiting"};
    index_value = {20'd0, 12'(random64())};
    key_value = 32'(random64());

    // A register write and a read whose responses wait on the pins
    phase_step();
    start = cycle;
    master_idle();
    master_wstrb = 4'hf;
    if (pending) begin
      master_awaddr = REG_TBL_INDEX;
      master_wdata = index_value;
      master_araddr = REG_ID;
      master_awvalid = 1'b1;
      master_wvalid = 1'b1;
      master_arvalid = 1'b1;
      waited = 0;
      while ((master_awvalid || master_wvalid || master_arvalid || !axi_bvalid || !axi_rvalid) && waited < 40) begin
        phase_step();
        waited++;
        if (phase_aw_taken >= start)
          master_awvalid = 1'b0;
        if (phase_w_taken >= start)
          master_wvalid = 1'b0;
        if (phase_ar_taken >= start)
          master_arvalid = 1'b0;
      end
      if (waited >= 40) begin
        fail($sformatf("%s: the write and read before the reset were not answered", label));
        master_idle();
        return;
      end
    end

    // The pin falls in cycle 0, in a cycle of the chosen aclken level
    while (aclken !== aclken_level)
      phase_step();
    if (axi_pin) begin
      aresetn = 1'b0;
    end else begin
      rst_n = 1'b0;
      shadows_to_reset_values();
    end
    fall = cycle;

    // A register write from the first aclken cycle at or after cycle 3
    while (cycle < fall + 2 || aclken)
      phase_step();
    master_awaddr = REG_TBL_KEY_LO;
    master_wdata = key_value;
    master_awvalid = 1'b1;
    master_wvalid = 1'b1;

    while (cycle < fall + 10)
      phase_step();
    if (axi_pin)
      aresetn = 1'b1;
    else
      rst_n = 1'b1;
    rise = cycle;

    // Responses after the reset
    b_before = phase_b_count;
    r_before = phase_r_count;
    master_bready = 1'b1;
    master_rready = 1'b1;
    while (cycle < rise + 60) begin
      phase_step();
      if (phase_aw_taken > fall)
        master_awvalid = 1'b0;
      if (phase_w_taken > fall)
        master_wvalid = 1'b0;
    end
    if (phase_aw_taken <= fall || phase_w_taken <= fall)
      fail($sformatf("%s: write offered from cycle 3 not taken within 60 cycles after the reset", label));
    else if (phase_aw_taken <= rise + 2 || phase_w_taken <= rise + 2)
      fail($sformatf("%s: write offered from cycle 3 taken in cycles %0d (address) and %0d (data), in reset to %0d",
                     label, phase_aw_taken - fall, phase_w_taken - fall, rise + 2 - fall));

    $display("%s: write offered from cycle 3 taken in cycles %0d and %0d, reset from cycle 0 to %0d",
             label, phase_aw_taken - fall, phase_w_taken - fall, rise - fall);

    // The core reset leaves the slave's state, so the earlier transfers are
    // answered once it ends. The AXI reset drops them.
    if (!pending) begin
      if (phase_r_count != r_before || phase_b_count != b_before + 1)
        fail($sformatf("%s: %0d read and %0d write responses after the reset, expected none and one", label,
                       phase_r_count - r_before, phase_b_count - b_before));
    end else if (axi_pin) begin
      if (phase_r_count != r_before)
        fail($sformatf("%s: the read from before the reset was answered after it", label));
      if (phase_b_count != b_before + 1)
        fail($sformatf("%s: %0d write responses after the reset, expected one for the new write", label,
                       phase_b_count - b_before));
    end else begin
      if (phase_r_count != r_before + 1)
        fail($sformatf("%s: %0d read responses after the reset, expected the one from before it", label,
                       phase_r_count - r_before));
      else if (phase_rdata !== ID_VALUE || phase_rresp !== AXI_OKAY)
        fail($sformatf("%s: read of ID answered %0d with %h after the reset", label, phase_rresp, phase_rdata));
      if (phase_b_count != b_before + 2)
        fail($sformatf("%s: %0d write responses after the reset, expected two", label, phase_b_count - b_before));
    end
    if (phase_bresp !== AXI_OKAY)
      fail($sformatf("%s: write offered from cycle 3 answered %0d", label, phase_bresp));
    master_idle();

    // The port works
    reg_read(REG_TBL_KEY_LO, data);
    if (data !== key_value)
      fail($sformatf("%s: TBL_KEY_LO reads %h after the reset, written %h", label, data, key_value));
    if (axi_pin && pending) begin
      reg_read(REG_TBL_INDEX, data);
      if (data !== index_value)
        fail($sformatf("%s: TBL_INDEX reads %h, the write answered before the reset gave %h", label, data,
                       index_value));
    end else if (!axi_pin) begin
      wait_until_ready();
    end
  endtask

  task automatic run_reset_phase();
    watchdog_cycles = cycle + 3000;
    wait_until_ready();
    phase_checks_on = 1'b1;
    for (int pin = 0; pin < 2; pin++)
      for (int level = 0; level < 2; level++)
        for (int pending = 0; pending < 2; pending++)
          reset_at_phase(1'(pin), 1'(level), 1'(pending));
  endtask
