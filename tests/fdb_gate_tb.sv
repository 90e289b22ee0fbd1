// Clock gate testbench of hearne_fdb
`timescale 1ns/1ps

module fdb_gate_tb;
  import fdb_gate_pkg::*;

  // Run selection
  string test_name = "activity";
  real   half_period_ns = 0.42;
  bit    list_gates = 1'b0;

  localparam longint unsigned RANDOM_START = 64'h2f6b_1c4d_93a7_e058;

  `define FDB_BENCH_OWN_PINS
  `include "tests/fdb_bench_common.svh"
  `undef FDB_BENCH_OWN_PINS

  // The gate verdicts come last, so they are printed past the limit
  function automatic void gate_fail(input string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Hash and check bits from the reference tables
  logic [89:0]  ecc_rows [0:7];
  logic [135:0] hash_vectors [0:255];
  logic [97:0]  ecc_vectors [0:255];

  function automatic logic [11:0] slot_of(input logic [63:0] key, input int way);
    return {3'(way), bucket_of(key, way)};
  endfunction

  function automatic logic [7:0] banks_of(input logic [63:0] key);
    logic [7:0] banks;
    for (int way = 0; way < 8; way++)
      banks[way] = ^(key & h3_rows[9 * way + 8]);
    return banks;
  endfunction

  function automatic logic [7:0] check_bits_of(input logic [89:0] entry);
    logic [7:0] check;
    for (int row = 0; row < 8; row++)
      check[row] = ^(entry & ecc_rows[row]);
    return check;
  endfunction

  function automatic logic [89:0] entry_of(input logic [63:0] key, input logic [23:0] result,
                                           input logic valid, input logic static_entry);
    return {static_entry, valid, result, key};
  endfunction

  task automatic load_tables();
    int bad;
    foreach (h3_rows[i]) h3_rows[i] = '0;
    foreach (ecc_rows[i]) ecc_rows[i] = '0;
    foreach (hash_vectors[i]) hash_vectors[i] = '0;
    foreach (ecc_vectors[i]) ecc_vectors[i] = '0;
    $readmemh("tests/cases/h3_rows.hex", h3_rows);
    $readmemh("tests/cases/ecc_rows.hex", ecc_rows);
    $readmemh("tests/cases/hash_vectors.hex", hash_vectors);
    $readmemh("tests/cases/ecc_vectors.hex", ecc_vectors);
    bad = 0;
    foreach (h3_rows[i]) if (h3_rows[i] == '0) bad++;
    foreach (ecc_rows[i]) if (ecc_rows[i] == '0) bad++;
    if (hash_vectors[255] == '0 || ecc_vectors[255] == '0) bad++;
    foreach (hash_vectors[i])
      for (int way = 0; way < 8; way++)
        if (bucket_of(hash_vectors[i][135:72], way) != hash_vectors[i][9 * way +: 9]) bad++;
    foreach (ecc_vectors[i])
      if (check_bits_of(ecc_vectors[i][89:0]) != ecc_vectors[i][97:90]) bad++;
    if (bad > 0)
      fail($sformatf("tests/cases tables missing or not matching their vectors (%0d faults)", bad));
  endtask

  // Keys
  bit used_keys [logic [63:0]];

  function automatic logic [63:0] fresh_key();
    logic [63:0] key;
    do key = random64(); while (used_keys.exists(key) || key == '0);
    used_keys[key] = 1'b1;
    return key;
  endfunction

  function automatic logic [63:0] fresh_key_on(input logic [7:0] banks);
    logic [63:0] key;
    do key = random64(); while (used_keys.exists(key) || key == '0 || banks_of(key) != banks);
    used_keys[key] = 1'b1;
    return key;
  endfunction

  // Lookup driver
  // OUTCOME_EITHER is a miss or a hit with the given result
  typedef enum int {OUTCOME_MISS, OUTCOME_HIT, OUTCOME_EITHER, OUTCOME_ANY} outcome_t;

  typedef struct {
    logic [63:0] key;
    logic        learn;
    logic [23:0] source;
    outcome_t    outcome;
    logic [23:0] result;
  } lookup_t;

  lookup_t     lookup_requests[$];
  lookup_t     traffic_keys[$];
  bit          traffic_on = 1'b0;
  bit          traffic_absent = 1'b1;
  int          traffic_step = 0;
  logic        drive_valid = 1'b0;
  logic [63:0] drive_key = '0;
  logic        drive_learn = 1'b0;
  logic [23:0] drive_source = '0;
  logic [7:0]  drive_tag = '0;
  outcome_t    drive_outcome = OUTCOME_ANY;
  logic [23:0] drive_result = '0;
  logic [7:0]  next_tag = '0;

  // Kept keys in turn, with an absent key after each unless traffic_absent is clear
  function automatic lookup_t next_traffic();
    lookup_t request;
    if ((traffic_absent && traffic_step % 2 == 1) || traffic_keys.size() == 0) begin
      request.key = random64();
      request.learn = 1'b0;
      request.source = 24'(random64());
      request.outcome = used_keys.exists(request.key) ? OUTCOME_ANY : OUTCOME_MISS;
      request.result = '0;
    end else begin
      request = traffic_keys[(traffic_absent ? traffic_step / 2 : traffic_step) % traffic_keys.size()];
    end
    traffic_step++;
    return request;
  endfunction

  always @(posedge clk) begin
    lookup_t request;
    bit      have;
    have = 1'b0;
    if (lkp_ready === 1'b1) begin
      if (lookup_requests.size() > 0) begin
        request = lookup_requests.pop_front();
        have = 1'b1;
      end else if (traffic_on) begin
        request = next_traffic();
        have = 1'b1;
      end
    end
    if (have) begin
      drive_valid <= 1'b1;
      drive_key <= request.key;
      drive_learn <= request.learn;
      drive_source <= request.source;
      drive_tag <= next_tag;
      drive_outcome <= request.outcome;
      drive_result <= request.result;
      next_tag = next_tag + 8'd1;
    end else begin
      drive_valid <= 1'b0;
      drive_learn <= 1'b0;
    end
  end

  task automatic lookup(input logic [63:0] key, input logic learn, input logic [23:0] source,
                        input outcome_t outcome, input logic [23:0] result);
    lookup_t request;
    request.key = key;
    request.learn = learn;
    request.source = source;
    request.outcome = outcome;
    request.result = result;
    lookup_requests.push_back(request);
  endtask

  // Responses
  typedef struct {
    longint      cycle;
    logic [7:0]  tag;
    logic [63:0] key;
    outcome_t    outcome;
    logic [23:0] result;
  } in_flight_t;

  in_flight_t in_flight[$];
  bit         lookup_checks_on = 1'b0;
  longint     answered = 0;
  longint     hits_seen = 0;

  always @(posedge clk) begin
    in_flight_t entry;
    if (lookup_checks_on) begin
      if (lkp_valid && lkp_ready)
        in_flight.push_back('{cycle, lkp_tag, lkp_key, drive_outcome, drive_result});
      if (lkp_valid && !lkp_ready)
        fail($sformatf("lookup of key %016h lost, lkp_ready fell after the initialization", lkp_key));
      if (rsp_valid) begin
        if (in_flight.size() == 0) begin
          fail($sformatf("response with tag %02h and no lookup in flight", rsp_tag));
        end else begin
          entry = in_flight.pop_front();
          answered++;
          if (rsp_hit)
            hits_seen++;
          if (cycle - entry.cycle != 8)
            fail($sformatf("key %016h answered %0d cycles after presentation", entry.key, cycle - entry.cycle));
          if (rsp_tag != entry.tag)
            fail($sformatf("key %016h answered with tag %02h, expected %02h", entry.key, rsp_tag, entry.tag));
          if (entry.outcome == OUTCOME_HIT && (!rsp_hit || rsp_result != entry.result))
            fail($sformatf("key %016h answered hit %0b result %06h, expected a hit with %06h",
                           entry.key, rsp_hit, rsp_result, entry.result));
          if (entry.outcome == OUTCOME_EITHER && rsp_hit && rsp_result != entry.result)
            fail($sformatf("key %016h answered hit with %06h, expected a miss or %06h", entry.key, rsp_result, entry.result));
          if (entry.outcome == OUTCOME_MISS && rsp_hit)
            fail($sformatf("key %016h answered hit with %06h, expected a miss", entry.key, rsp_result));
          if (!rsp_hit && rsp_result != 0)
            fail($sformatf("miss of key %016h with result %06h", entry.key, rsp_result));
        end
      end else if (rsp_hit || rsp_result != 0 || rsp_tag != 0) begin
        fail("rsp_hit, rsp_result or rsp_tag nonzero without rsp_valid");
      end
    end
  end

  task automatic wait_lookups_done();
    while (lookup_requests.size() > 0 || traffic_on || drive_valid || in_flight.size() > 0)
      @(posedge clk);
    repeat (2) @(posedge clk);
  endtask

  // Pass-through
  bit           passthrough_traffic = 1'b0;
  logic         drive_pt_valid = 1'b0;
  logic [511:0] drive_pt_data = '0;
  logic [512:0] passthrough_history [0:2];
  int           passthrough_filled = 0;

  always @(posedge clk) begin
    if (passthrough_traffic) begin
      drive_pt_valid <= random64() % 3 != 0;
      for (int word = 0; word < 8; word++)
        drive_pt_data[64 * word +: 64] <= random64();
    end else begin
      drive_pt_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (passthrough_filled >= 3 && {pt_out_valid, pt_out_data} !== passthrough_history[2])
      fail($sformatf("pass-through output valid %0b differs from the input three cycles before", pt_out_valid));
    passthrough_history[2] <= passthrough_history[1];
    passthrough_history[1] <= passthrough_history[0];
    passthrough_history[0] <= {pt_in_valid, pt_in_data};
    if (passthrough_filled < 3)
      passthrough_filled <= passthrough_filled + 1;
  end

  // AXI master
  // A register answers within 8 cycles of its last handshake, and a table
  // command with a free bank within 16. The master samples at AXI edges, so
  // it sees a response up to two cycles after it rises.
  localparam int REGISTER_LATENCY_SEEN = 10;
  localparam int COMMAND_LATENCY_SEEN = 18;

  logic        master_awvalid = 1'b0;
  logic [15:0] master_awaddr = '0;
  logic        master_wvalid = 1'b0;
  logic [31:0] master_wdata = '0;
  logic [3:0]  master_wstrb = '0;
  logic        master_bready = 1'b0;
  logic        master_arvalid = 1'b0;
  logic [15:0] master_araddr = '0;
  logic        master_rready = 1'b0;

  bit          write_go = 1'b0;
  bit          write_done = 1'b0;
  bit          write_active = 1'b0;
  logic [15:0] write_address = '0;
  logic [31:0] write_value = '0;
  logic [1:0]  write_response = '0;
  longint      write_handshake = 0;
  longint      write_answer = 0;

  always @(posedge clk) begin
    if (aclken) begin
      if (!write_active) begin
        if (write_go) begin
          write_go = 1'b0;
          write_active = 1'b1;
          master_awvalid <= 1'b1;
          master_awaddr <= write_address;
          master_wvalid <= 1'b1;
          master_wdata <= write_value;
          master_wstrb <= 4'hf;
          master_bready <= 1'b1;
        end
      end else begin
        if (master_awvalid && axi_awready) begin
          master_awvalid <= 1'b0;
          write_handshake = cycle;
        end
        if (master_wvalid && axi_wready) begin
          master_wvalid <= 1'b0;
          write_handshake = cycle;
        end
        if (master_bready && axi_bvalid) begin
          master_bready <= 1'b0;
          write_response = axi_bresp;
          write_answer = cycle;
          write_active = 1'b0;
          write_done = 1'b1;
        end
      end
    end
  end

  bit          read_go = 1'b0;
  bit          read_done = 1'b0;
  bit          read_active = 1'b0;
  logic [15:0] read_address = '0;
  logic [31:0] read_value = '0;
  logic [1:0]  read_response = '0;
  longint      read_handshake = 0;
  longint      read_answer = 0;

  always @(posedge clk) begin
    if (aclken) begin
      if (!read_active) begin
        if (read_go) begin
          read_go = 1'b0;
          read_active = 1'b1;
          master_arvalid <= 1'b1;
          master_araddr <= read_address;
          master_rready <= 1'b1;
        end
      end else begin
        if (master_arvalid && axi_arready) begin
          master_arvalid <= 1'b0;
          read_handshake = cycle;
        end
        if (master_rready && axi_rvalid) begin
          master_rready <= 1'b0;
          read_value = axi_rdata;
          read_response = axi_rresp;
          read_answer = cycle;
          read_active = 1'b0;
          read_done = 1'b1;
        end
      end
    end
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input int latency,
                           output logic [1:0] response);
    write_address = address;
    write_value = data;
    write_done = 1'b0;
    write_go = 1'b1;
    do @(posedge clk); while (!write_done);
    response = write_response;
    if (latency > 0 && write_answer - write_handshake > latency)
      fail($sformatf("write of %08h to %04h answered %0d cycles after its handshake",
                     data, address, write_answer - write_handshake));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, REGISTER_LATENCY_SEEN, response);
    if (response != AXI_OKAY)
      fail($sformatf("write of %08h to %04h answered %0d", data, address, response));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    read_address = address;
    read_done = 1'b0;
    read_go = 1'b1;
    do @(posedge clk); while (!read_done);
    data = read_value;
    if (read_response != AXI_OKAY)
      fail($sformatf("read of %04h answered %0d", address, read_response));
    if (read_answer - read_handshake > REGISTER_LATENCY_SEEN)
      fail($sformatf("read of %04h answered %0d cycles after its handshake", address, read_answer - read_handshake));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, value, mask));
  endtask

  // Table commands
  // A limit of zero leaves the command's latency unchecked, for commands
  // whose bank lookups may hold.
  task automatic table_command(input logic [1:0] command, input int latency);
    logic [1:0] response;
    axi_write(REG_TBL_CMD, {30'd0, command}, latency, response);
    if (response != AXI_OKAY)
      fail($sformatf("table command %0d answered %0d", command, response));
  endtask

  task automatic table_write(input logic [11:0] slot, input logic [89:0] entry, input logic [7:0] flip,
                             input int latency);
    reg_write(REG_TBL_INDEX, {20'd0, slot});
    reg_write(REG_TBL_KEY_LO, entry[31:0]);
    reg_write(REG_TBL_KEY_HI, entry[63:32]);
    reg_write(REG_TBL_RESULT, {6'd0, entry[89:64]});
    reg_write(REG_TBL_CHECK_FLIP, {24'd0, flip});
    table_command(CMD_WRITE, latency);
  endtask

  task automatic table_read(input logic [11:0] slot, input int latency, output logic [89:0] entry,
                            output logic [7:0] check, output logic [31:0] status);
    logic [31:0] data;
    reg_write(REG_TBL_INDEX, {20'd0, slot});
    table_command(CMD_READ, latency);
    reg_read(REG_TBL_RD_KEY_LO, data);
    entry[31:0] = data;
    reg_read(REG_TBL_RD_KEY_HI, data);
    entry[63:32] = data;
    reg_read(REG_TBL_RD_RESULT, data);
    entry[89:64] = data[25:0];
    reg_read(REG_TBL_RD_CHECK, data);
    check = data[7:0];
    reg_read(REG_TBL_STATUS, status);
  endtask

  // A flip is a single check bit, which the decoder corrects, or two, which
  // it cannot
  function automatic void judge_table_read(input logic [11:0] slot, input logic [89:0] seen, input logic [7:0] check,
                                           input logic [31:0] status, input logic [89:0] entry,
                                           input logic [7:0] flip, input string name);
    logic uncorrectable;
    uncorrectable = !$onehot0(flip);
    if (seen != entry)
      fail($sformatf("%s: slot %03h reads entry %023h, expected %023h", name, slot, seen, entry));
    if (check != (check_bits_of(entry) ^ flip))
      fail($sformatf("%s: slot %03h reads check bits %02h, expected %02h", name, slot, check, check_bits_of(entry) ^ flip));
    if (status[15:0] != {flip, 4'd0, uncorrectable, flip != 0 && !uncorrectable, 2'd0})
      fail($sformatf("%s: TBL_STATUS reads %08h after the read of slot %03h", name, status, slot));
  endfunction

  task automatic expect_table_read(input logic [11:0] slot, input logic [89:0] entry, input logic [7:0] flip,
                                   input int latency, input string name);
    logic [89:0] seen;
    logic [7:0]  check;
    logic [31:0] status;
    table_read(slot, latency, seen, check, status);
    judge_table_read(slot, seen, check, status, entry, flip, name);
  endtask

  task automatic expect_hash(input logic [63:0] key, input int latency);
    logic [31:0] data;
    reg_write(REG_TBL_KEY_LO, key[31:0]);
    reg_write(REG_TBL_KEY_HI, key[63:32]);
    table_command(CMD_HASH, latency);
    for (int pair = 0; pair < 4; pair++) begin
      reg_read(REG_HASH_0_1 + 16'(4 * pair), data);
      if (data[8:0] != bucket_of(key, 2 * pair) || data[24:16] != bucket_of(key, 2 * pair + 1))
        fail($sformatf("hash query of %016h gives %08h for ways %0d and %0d, expected %03h and %03h", key, data,
                       2 * pair, 2 * pair + 1, bucket_of(key, 2 * pair), bucket_of(key, 2 * pair + 1)));
    end
  endtask

  // Pins: the drivers above, or random values while the scan chains shift
  bit           junk_on = 1'b0;
  logic [63:0]  junk_bits [0:11];

  always @(posedge clk)
    foreach (junk_bits[i])
      junk_bits[i] <= random64();

  assign lkp_valid = junk_on ? junk_bits[0][0] : drive_valid;
  assign lkp_key = junk_on ? junk_bits[1] : drive_key;
  assign lkp_learn = junk_on ? junk_bits[0][1] : drive_learn;
  assign lkp_src_result = junk_on ? junk_bits[0][31:8] : drive_source;
  assign lkp_tag = junk_on ? junk_bits[0][39:32] : drive_tag;
  assign pt_in_valid = junk_on ? junk_bits[0][2] : drive_pt_valid;
  assign pt_in_data = junk_on ? {junk_bits[4], junk_bits[5], junk_bits[6], junk_bits[7],
                                 junk_bits[8], junk_bits[9], junk_bits[10], junk_bits[11]} : drive_pt_data;
  assign axi_awvalid = junk_on ? junk_bits[0][3] : master_awvalid;
  assign axi_awaddr = junk_on ? {8'd0, junk_bits[2][7:2], 2'd0} : master_awaddr;
  assign axi_awprot = junk_on ? junk_bits[2][10:8] : 3'b010;
  assign axi_wvalid = junk_on ? junk_bits[0][4] : master_wvalid;
  assign axi_wdata = junk_on ? junk_bits[3][31:0] : master_wdata;
  assign axi_wstrb = junk_on ? junk_bits[2][14:11] : master_wstrb;
  assign axi_bready = junk_on ? junk_bits[0][5] : master_bready;
  assign axi_arvalid = junk_on ? junk_bits[0][6] : master_arvalid;
  assign axi_araddr = junk_on ? {8'd0, junk_bits[2][23:18], 2'd0} : master_araddr;
  assign axi_arprot = junk_on ? junk_bits[2][26:24] : 3'b010;
  assign axi_rready = junk_on ? junk_bits[0][7] : master_rready;
  assign scan_in = junk_on ? junk_bits[3][47:32] : 16'd0;

  // Reset and initialization
  logic   rst_n_sampled = 1'b0;
  logic   ready_sampled = 1'b0;
  longint reset_rise_edge = 0;
  longint ready_rise_edge = 0;

  always @(posedge clk) begin
    rst_n_sampled <= rst_n;
    ready_sampled <= lkp_ready;
    if (rst_n && !rst_n_sampled)
      reset_rise_edge <= cycle;
    if (lkp_ready && !ready_sampled)
      ready_rise_edge <= cycle;
  end

  task automatic set_window(input window_t value);
    @(negedge clk);
    fdb_gate_pkg::window = value;
  endtask

  // Both pins low for eight cycles, released between clock edges. With
  // active set, the active window opens eight cycles after the release, so
  // it holds the initialization but no gate opened by the reset alone.
  task automatic reset_and_initialize(input bit active = 1'b0);
    longint wait_start;
    @(negedge clk);
    rst_n = 1'b0;
    aresetn = 1'b0;
    lookup_checks_on = 1'b0;
    repeat (8) @(posedge clk);
    in_flight.delete();
    #(half_period_ns / 2.0);
    rst_n = 1'b1;
    aresetn = 1'b1;
    wait_start = cycle;
    if (active) begin
      repeat (8) @(posedge clk);
      set_window(WINDOW_ACTIVE);
    end
    do @(posedge clk); while (lkp_ready !== 1'b1 && cycle < wait_start + 400);
    @(posedge clk);
    if (lkp_ready !== 1'b1)
      fail("lkp_ready did not rise within 400 cycles of the reset");
    else if (ready_rise_edge - reset_rise_edge < 256 || ready_rise_edge - reset_rise_edge > 273)
      fail($sformatf("lkp_ready rose %0d cycles after rst_n", ready_rise_edge - reset_rise_edge));
    lookup_checks_on = 1'b1;
    expect_register(REG_STATUS, 32'h0000_1fff, 32'h0000_0001, "STATUS after the initialization");
  endtask

  // Idle windows
  // The window opens some cycles after the bench stops, so that work already
  // started, such as an insert, can end first.
  longint idle_cycles = 0;

  task automatic idle_window(input int settle, input int length);
    window_t previous;
    previous = fdb_gate_pkg::window;
    repeat (settle) @(posedge clk);
    set_window(WINDOW_IDLE);
    repeat (length) @(posedge clk);
    set_window(previous);
    idle_cycles += length;
  endtask

  // Gates that may run while the block is idle, by part of their instance
  // name, each with its reason
  string idle_gate_parts[$] = '{
    "u_sensor_if.u_sample_gate",
    "u_pending_cam.g_entry[0].u_contents_gate",
    "u_pending_cam.g_entry[0].u_mask_gate",
    "u_pending_cam.g_entry[0].u_id_gate"
  };
  string idle_gate_reasons[$] = '{
    "the sensor outputs are sampled once in 16 cycles, while the free-running divider counts 11",
    "entry 0 opens whenever it is free, since its gate takes the state flops alone, ahead of the allocation compare",
    "entry 0 opens whenever it is free, since its gate takes the state flops alone, ahead of the allocation compare",
    "entry 0 opens whenever it is free, since an insert that takes its slot at once loads the slot id with the contents"
  };

  function automatic bit allowed_in_idle(input string name, output string reason);
    for (int i = 0; i < idle_gate_parts.size(); i++)
      for (int at = 0; at + idle_gate_parts[i].len() <= name.len(); at++)
        if (name.substr(at, at + idle_gate_parts[i].len() - 1) == idle_gate_parts[i]) begin
          reason = idle_gate_reasons[i];
          return 1'b1;
        end
    reason = "";
    return 1'b0;
  endfunction

  // Judgement of the gates
  localparam int MACRO_PORTS = 22;

  task automatic judge_gates(input bit active, input bit idle, input bit shift);
    string reason;
    string kind;
    $display("%0d clock gates, %0d macro clock pins, %0d idle cycles", gate_name.size(), port_name.size(), idle_cycles);
    if (gate_name.size() == 0)
      gate_fail("no clock gate cell found in the design");
    if (port_name.size() != MACRO_PORTS)
      gate_fail($sformatf("%0d macro clock pins found, expected %0d (16 banks, two queue macros and the hit and stale macro with two ports each)",
                          port_name.size(), MACRO_PORTS));
    foreach (port_name[i]) begin
      kind = port_first_was_extra[i] ? "a pulse without enable" : "an enable without a pulse";
      if (port_mismatches[i] > 0)
        gate_fail($sformatf("macro clock %s: %0d cycles where its pulses differ from its enable, the first at %0.3f ns (%s)",
                            short_name(port_name[i]), port_mismatches[i], port_first_mismatch[i], kind));
      if (active && port_enables[i] == 0)
        gate_fail($sformatf("macro clock %s: never enabled in the run", short_name(port_name[i])));
    end
    foreach (gate_name[i]) begin
      if (list_gates)
        $display("gate %s: %0d active, %0d idle, %0d of %0d in shift", short_name(gate_name[i]),
                 gate_active_edges[i], gate_idle_edges[i], gate_shift_edges[i], gate_shift_clocks[i]);
      if (active && gate_active_edges[i] == 0)
        gate_fail($sformatf("gate %s never opened in the active part of the run", short_name(gate_name[i])));
      if (idle && gate_idle_edges[i] > 0) begin
        if (allowed_in_idle(short_name(gate_name[i]), reason))
          $display("gate %s gave %0d clock edges in %0d idle cycles, as it may: %s", short_name(gate_name[i]),
                   gate_idle_edges[i], idle_cycles, reason);
        else
          gate_fail($sformatf("gate %s gave %0d clock edges in %0d idle cycles, the first at %0.3f ns",
                              short_name(gate_name[i]), gate_idle_edges[i], idle_cycles, gate_first_idle_edge[i]));
      end
      if (shift && (gate_shift_clocks[i] < 16 || gate_shift_edges[i] != gate_shift_clocks[i]))
        gate_fail($sformatf("gate %s passed %0d of %0d clock edges in shift", short_name(gate_name[i]),
                            gate_shift_edges[i], gate_shift_clocks[i]));
    end
    if (idle && idle_cycles < 64)
      gate_fail($sformatf("only %0d idle cycles judged", idle_cycles));
  endtask

  // Runs
  // Run: traffic on every memory, then an idle window
  task automatic run_activity();
    logic [63:0] key;
    logic [23:0] source;
    logic [63:0] cpu_key;
    logic [11:0] cpu_slot;
    logic [89:0] cpu_entry;
    logic [63:0] ecc_key;
    logic [11:0] ecc_slot;
    logic [89:0] ecc_entry;
    logic [63:0] idle_keys[$];
    logic [23:0] idle_sources[$];
    logic [11:0] slot;
    logic [89:0] entry;
    logic [89:0] seen;
    logic [7:0]  check;
    logic [31:0] status;
    logic [1:0]  response;
    longint      answered_before;
    longint      hits_before;
    lookup_t     request;
    logic [7:0]  banks;
    logic [63:0] held_keys[$];
    logic [23:0] held_sources[$];

    watchdog_cycles = 9000;
    reset_and_initialize(1'b1);
    passthrough_traffic = 1'b1;
    reg_write(REG_SWEEP_INTERVAL, 32'd4);
    thermal_monitor_ctrl_pkg::temp_code = 517;
    thermal_monitor_ctrl_pkg::droop_code = 23;
    reg_write(REG_TS_CTRL, 32'h0000_0061);

    // A static CPU entry, written before any learn can take its slot
    cpu_key = fresh_key();
    expect_hash(cpu_key, COMMAND_LATENCY_SEEN);
    cpu_slot = slot_of(cpu_key, 3);
    cpu_entry = entry_of(cpu_key, 24'h5a17c3, 1'b1, 1'b1);
    table_write(cpu_slot, cpu_entry, 8'h00, COMMAND_LATENCY_SEEN);
    lookup(cpu_key, 1'b0, 24'h0, OUTCOME_HIT, 24'h5a17c3);

    // Forty learns at line rate
    for (int i = 0; i < 40; i++) begin
      key = fresh_key();
      source = 24'(random64());
      lookup(key, 1'b1, source, OUTCOME_MISS, 24'h0);
      if (i % 2 == 0) begin
        request = '{key, 1'b0, 24'(random64()), OUTCOME_HIT, source};
        traffic_keys.push_back(request);
      end else begin
        idle_keys.push_back(key);
        idle_sources.push_back(source);
      end
    end
    wait_lookups_done();
    repeat (250) @(posedge clk);
    expect_register(REG_CNT_LEARN_QUEUED, '1, 32'd40, "CNT_LEARN_QUEUED after 40 learns");
    expect_register(REG_CNT_INSERTS, '1, 32'd40, "CNT_INSERTS after 40 learns");
    expect_register(REG_CNT_DROP_FULL, '1, 32'd0, "CNT_DROP_FULL after 40 learns");
    expect_register(REG_CNT_DROP_DUP, '1, 32'd0, "CNT_DROP_DUP after 40 learns");
    expect_register(REG_CNT_BUCKET_FULL, '1, 32'd0, "CNT_BUCKET_FULL after 40 learns");
    foreach (traffic_keys[i])
      lookup(traffic_keys[i].key, 1'b0, 24'h0, OUTCOME_HIT, traffic_keys[i].result);
    foreach (idle_keys[i])
      lookup(idle_keys[i], 1'b0, 24'h0, OUTCOME_HIT, idle_sources[i]);
    wait_lookups_done();

    // Sweeper beside line-rate lookups of half the keys and CPU reads. At
    // SWEEP_INTERVAL 4 a pass takes at least 512 cycles, and the keys left
    // alone are deleted in the second.
    traffic_on = 1'b1;
    reg_write(REG_CTRL, 32'd3);
    for (int i = 0; i < 8; i++) begin
      repeat (160) @(posedge clk);
      expect_table_read(cpu_slot, cpu_entry, 8'h00, 0, "static CPU entry while the sweeper runs");
    end
    reg_write(REG_CTRL, 32'd1);
    traffic_on = 1'b0;
    wait_lookups_done();
    foreach (idle_keys[i])
      lookup(idle_keys[i], 1'b0, 24'h0, OUTCOME_MISS, 24'h0);
    foreach (traffic_keys[i])
      lookup(traffic_keys[i].key, 1'b0, 24'h0, OUTCOME_HIT, traffic_keys[i].result);
    lookup(cpu_key, 1'b0, 24'h0, OUTCOME_HIT, 24'h5a17c3);
    wait_lookups_done();
    expect_register(REG_CNT_AGED, '1, 32'd20, "CNT_AGED after three passes");

    // Single check-bit error
    expect_register(REG_CNT_ECC_CORRECTED, '1, 32'd0, "CNT_ECC_CORRECTED before any error");
    reg_write(REG_ECC_ERR_INFO, 32'd0);
    ecc_key = fresh_key();
    ecc_slot = slot_of(ecc_key, 5);
    ecc_entry = entry_of(ecc_key, 24'h0c0ffe, 1'b1, 1'b1);
    table_write(ecc_slot, ecc_entry, 8'h04, COMMAND_LATENCY_SEEN);
    lookup(ecc_key, 1'b0, 24'h0, OUTCOME_HIT, 24'h0c0ffe);
    wait_lookups_done();
    expect_table_read(ecc_slot, ecc_entry, 8'h04, COMMAND_LATENCY_SEEN, "entry with a check-bit error");
    expect_register(REG_CNT_ECC_CORRECTED, '1, 32'd2, "CNT_ECC_CORRECTED after a lookup and a read");
    expect_register(REG_CNT_ECC_UNCORR, '1, 32'd0, "CNT_ECC_UNCORR");
    expect_register(REG_ECC_ERR_INFO, 32'h00ff_3fff, {8'd0, 8'h04, 4'b0010, ecc_slot}, "ECC_ERR_INFO");

    // Duplicate learn
    key = fresh_key();
    lookup(key, 1'b1, 24'h00d0d0, OUTCOME_MISS, 24'h0);
    lookup(key, 1'b1, 24'h00d0d1, OUTCOME_EITHER, 24'h00d0d0);
    wait_lookups_done();
    repeat (20) @(posedge clk);
    lookup(key, 1'b0, 24'h0, OUTCOME_HIT, 24'h00d0d0);
    wait_lookups_done();
    expect_register(REG_CNT_DROP_DUP, '1, 32'd1, "CNT_DROP_DUP after a repeated learn");
    expect_register(REG_CNT_LEARN_QUEUED, '1, 32'd41, "CNT_LEARN_QUEUED after a repeated learn");

    // Uncorrectable error
    reg_write(REG_ECC_ERR_INFO, 32'd0);
    key = fresh_key();
    slot = slot_of(key, 4);
    entry = entry_of(key, 24'h0bad00, 1'b1, 1'b1);
    table_write(slot, entry, 8'h03, COMMAND_LATENCY_SEEN);
    lookup(key, 1'b0, 24'h0, OUTCOME_MISS, 24'h0);
    wait_lookups_done();
    expect_register(REG_CNT_ECC_UNCORR, '1, 32'd1, "CNT_ECC_UNCORR after a lookup");
    expect_register(REG_ECC_ERR_INFO, 32'h00ff_3fff, {8'd0, 8'h03, 4'b0011, slot}, "ECC_ERR_INFO for an uncorrectable error");
    expect_table_read(slot, entry, 8'h03, COMMAND_LATENCY_SEEN, "entry with two check bits flipped");
    expect_register(REG_CNT_ECC_UNCORR, '1, 32'd2, "CNT_ECC_UNCORR after a lookup and a read");

    // Learn into full buckets
    key = fresh_key();
    for (int way = 0; way < 8; way++)
      table_write(slot_of(key, way), entry_of(fresh_key(), 24'(way), 1'b1, 1'b1), 8'h00, COMMAND_LATENCY_SEEN);
    lookup(key, 1'b1, 24'h0f0f0f, OUTCOME_MISS, 24'h0);
    wait_lookups_done();
    repeat (40) @(posedge clk);
    lookup(key, 1'b0, 24'h0, OUTCOME_MISS, 24'h0);
    wait_lookups_done();
    expect_register(REG_CNT_LEARN_QUEUED, '1, 32'd42, "CNT_LEARN_QUEUED after a learn into full buckets");
    expect_register(REG_CNT_BUCKET_FULL, '1, 32'd1, "CNT_BUCKET_FULL after a learn into full buckets");
    expect_register(REG_CNT_INSERTS, '1, 32'd41, "CNT_INSERTS after a learn into full buckets");

    // Five keys that read bank 0 of way 0 repeat at line rate. A table write
    // there times out at CPU_TIMEOUT 16, since no access is helped before it
    // has waited 16 cycles, and a read at CPU_TIMEOUT 64 is helped through.
    slot = {3'd0, 1'b0, 8'h5c};
    table_read(slot, COMMAND_LATENCY_SEEN, seen, check, status);
    traffic_keys.delete();
    while (traffic_keys.size() < 5) begin
      key = fresh_key();
      if (bucket_of(key, 0)[8] == 1'b0) begin
        request = '{key, 1'b0, 24'h0, OUTCOME_MISS, 24'h0};
        traffic_keys.push_back(request);
      end
    end
    traffic_absent = 1'b0;
    traffic_on = 1'b1;
    reg_write(REG_CPU_TIMEOUT, 32'd16);
    reg_write(REG_TBL_INDEX, {20'd0, slot});
    reg_write(REG_TBL_KEY_LO, 32'h1111_2222);
    reg_write(REG_TBL_RESULT, {6'd0, 2'b01, 24'h333333});
    axi_write(REG_TBL_CMD, {30'd0, CMD_WRITE}, 0, response);
    if (response != 2'b10)
      fail($sformatf("table write behind five repeating keys at CPU_TIMEOUT 16 answered %0d, expected SLVERR", response));
    expect_register(REG_TBL_STATUS, 32'h0000_0003, 32'h0000_0002, "TBL_STATUS after a time-out");
    expect_register(REG_CNT_CPU_TIMEOUT, '1, 32'd1, "CNT_CPU_TIMEOUT after a time-out");
    reg_write(REG_CPU_TIMEOUT, 32'd64);
    table_read(slot, 0, entry, check, status);
    traffic_on = 1'b0;
    wait_lookups_done();
    judge_table_read(slot, entry, check, status, seen, 8'h00, "slot read behind five repeating keys");

    // Learns held back. All keys read one bank in every way, so the learns
    // themselves and five repeating keys after them keep those banks busy
    // and no insert can claim a slot. The queue and the pending inserts take
    // 40 learns and the last is dropped.
    banks = 8'(random64());
    traffic_keys.delete();
    for (int i = 0; i < 5; i++) begin
      request = '{fresh_key_on(banks), 1'b0, 24'h0, OUTCOME_MISS, 24'h0};
      traffic_keys.push_back(request);
    end
    held_keys.delete();
    held_sources.delete();
    for (int i = 0; i < 41; i++) begin
      held_keys.push_back(fresh_key_on(banks));
      held_sources.push_back(24'(random64()));
      lookup(held_keys[i], 1'b1, held_sources[i], OUTCOME_MISS, 24'h0);
    end
    traffic_on = 1'b1;
    while (lookup_requests.size() > 0)
      @(posedge clk);
    repeat (30) @(posedge clk);
    reg_read(REG_STATUS, status);
    if (status[6:1] != 6'b11_1111 || status[11:7] != status[20:16])
      fail($sformatf("STATUS reads %08h with 40 learns held back, expected a full queue and %0d pending inserts",
                     status, status[20:16]));
    traffic_on = 1'b0;
    traffic_absent = 1'b1;
    wait_lookups_done();
    repeat (300) @(posedge clk);
    expect_register(REG_CNT_DROP_FULL, '1, 32'd1, "CNT_DROP_FULL after 41 learns held back");
    expect_register(REG_CNT_LEARN_QUEUED, '1, 32'd82, "CNT_LEARN_QUEUED after 41 learns held back");
    expect_register(REG_CNT_INSERTS, '1, 32'd81, "CNT_INSERTS after 41 learns held back");
    for (int i = 0; i < 40; i++)
      lookup(held_keys[i], 1'b0, 24'h0, OUTCOME_HIT, held_sources[i]);
    lookup(held_keys[40], 1'b0, 24'h0, OUTCOME_MISS, 24'h0);
    wait_lookups_done();

    // Counters cleared by writes
    for (int address = REG_CNT_LOOKUPS; address <= REG_CNT_ECC_UNCORR; address += 4)
      reg_write(16'(address), 32'd0);
    for (int address = REG_CNT_LOOKUPS; address <= REG_CNT_ECC_UNCORR; address += 4)
      expect_register(16'(address), '1, 32'd0, $sformatf("counter at %04h after its clearing write", address));
    answered_before = answered;
    hits_before = hits_seen;

    // Sensor readings, then the sensor off again
    expect_register(REG_TS_TEMP, 32'h0001_03ff, 32'h0001_0000 | 32'(517 + 6 - 8), "TS_TEMP");
    expect_register(REG_TS_DROOP, 32'h0001_00ff, 32'h0001_0000 | 32'd23, "TS_DROOP");
    reg_write(REG_TS_CTRL, 32'h0000_0080);
    passthrough_traffic = 1'b0;
    set_window(WINDOW_NONE);

    idle_window(64, 320);
    expect_register(REG_CNT_LOOKUPS, '1, 32'(answered - answered_before), "CNT_LOOKUPS after the idle window");
    expect_register(REG_CNT_HITS, '1, 32'(hits_seen - hits_before), "CNT_HITS after the idle window");
    judge_gates(1'b1, 1'b1, 1'b0);
  endtask

  // Run: directed cases, each after an idle window
  task automatic run_idle_cases();
    logic [63:0] first_key;
    logic [63:0] second_key;
    logic [63:0] third_key;
    logic [63:0] ecc_key;
    logic [63:0] counted_key;
    logic [63:0] key;
    logic [23:0] first_source;
    logic [23:0] second_source;
    logic [11:0] slot;
    logic [11:0] first_slot;
    logic [89:0] entry;
    logic [89:0] seen;
    logic [7:0]  check;
    logic [31:0] status;
    int          found;

    watchdog_cycles = 8000;
    reset_and_initialize();
    idle_window(16, 200);

    // Learns and their lookups after idle gaps
    first_key = fresh_key();
    first_source = 24'h3c5a96;
    lookup(first_key, 1'b1, first_source, OUTCOME_MISS, 24'h0);
    wait_lookups_done();
    idle_window(40, 60);
    lookup(first_key, 1'b0, 24'h0, OUTCOME_HIT, first_source);
    wait_lookups_done();
    idle_window(32, 60);
    lookup(first_key, 1'b1, 24'h000001, OUTCOME_HIT, first_source);
    wait_lookups_done();

    second_key = fresh_key();
    second_source = 24'ha5c3e1;
    lookup(second_key, 1'b1, second_source, OUTCOME_MISS, 24'h0);
    repeat (30) @(posedge clk);
    lookup(second_key, 1'b0, 24'h0, OUTCOME_HIT, second_source);
    wait_lookups_done();
    idle_window(32, 100);
    lookup(second_key, 1'b0, 24'h0, OUTCOME_HIT, second_source);
    wait_lookups_done();

    // Counters after idle
    idle_window(32, 100);
    expect_register(REG_CNT_LOOKUPS, '1, 32'd6, "CNT_LOOKUPS after idle");
    expect_register(REG_CNT_HITS, '1, 32'd4, "CNT_HITS after idle");
    expect_register(REG_CNT_LEARN_QUEUED, '1, 32'd2, "CNT_LEARN_QUEUED after idle");
    expect_register(REG_CNT_INSERTS, '1, 32'd2, "CNT_INSERTS after idle");
    expect_register(REG_CNT_DROP_DUP, '1, 32'd0, "CNT_DROP_DUP after idle");
    reg_write(REG_CNT_LOOKUPS, 32'hffff_ffff);
    reg_write(REG_CNT_LEARN_QUEUED, 32'd0);
    reg_write(REG_CNT_INSERTS, 32'h0000_0001);
    idle_window(32, 64);
    expect_register(REG_CNT_LOOKUPS, '1, 32'd0, "CNT_LOOKUPS cleared, after idle");
    expect_register(REG_CNT_LEARN_QUEUED, '1, 32'd0, "CNT_LEARN_QUEUED cleared, after idle");
    expect_register(REG_CNT_INSERTS, '1, 32'd0, "CNT_INSERTS cleared, after idle");
    counted_key = fresh_key();
    lookup(counted_key, 1'b1, 24'h0c0c0c, OUTCOME_MISS, 24'h0);
    wait_lookups_done();
    idle_window(32, 64);
    expect_register(REG_CNT_LOOKUPS, '1, 32'd1, "CNT_LOOKUPS after one lookup and idle");
    expect_register(REG_CNT_HITS, '1, 32'd4, "CNT_HITS after a miss and idle");
    expect_register(REG_CNT_LEARN_QUEUED, '1, 32'd1, "CNT_LEARN_QUEUED after one learn and idle");
    expect_register(REG_CNT_INSERTS, '1, 32'd1, "CNT_INSERTS after one learn and idle");

    // Table entries read after idle
    expect_hash(first_key, COMMAND_LATENCY_SEEN);
    idle_window(32, 64);
    found = 0;
    first_slot = '0;
    for (int way = 0; way < 8; way++) begin
      slot = slot_of(first_key, way);
      table_read(slot, COMMAND_LATENCY_SEEN, seen, check, status);
      if (seen == entry_of(first_key, first_source, 1'b1, 1'b0)) begin
        found++;
        first_slot = slot;
        judge_table_read(slot, seen, check, status, seen, 8'h00, "learned entry after idle");
      end else if (!(seen == entry_of(second_key, second_source, 1'b1, 1'b0) && slot == slot_of(second_key, way))
                   && !(seen == entry_of(counted_key, 24'h0c0c0c, 1'b1, 1'b0) && slot == slot_of(counted_key, way))) begin
        judge_table_read(slot, seen, check, status, 90'd0, 8'h00, "empty bucket of the learned key");
      end
      if (way == 3)
        idle_window(32, 40);
    end
    if (found != 1)
      fail($sformatf("learned key %016h found in %0d of its buckets", first_key, found));

    // CPU write, lookup and read after idle
    third_key = fresh_key();
    slot = slot_of(third_key, 6);
    if (slot == first_slot || slot == slot_of(second_key, 6) || slot == slot_of(counted_key, 6))
      slot = slot_of(third_key, 7);
    entry = entry_of(third_key, 24'h777001, 1'b1, 1'b0);
    table_write(slot, entry, 8'h00, COMMAND_LATENCY_SEEN);
    idle_window(32, 64);
    lookup(third_key, 1'b0, 24'h0, OUTCOME_HIT, 24'h777001);
    wait_lookups_done();
    idle_window(32, 64);
    expect_table_read(slot, entry, 8'h00, COMMAND_LATENCY_SEEN, "CPU entry after idle");

    // Error capture after idle
    reg_write(REG_ECC_ERR_INFO, 32'd0);
    ecc_key = fresh_key();
    slot = slot_of(ecc_key, 2);
    entry = entry_of(ecc_key, 24'h00e2c0, 1'b1, 1'b0);
    table_write(slot, entry, 8'h20, COMMAND_LATENCY_SEEN);
    idle_window(32, 64);
    lookup(ecc_key, 1'b0, 24'h0, OUTCOME_HIT, 24'h00e2c0);
    wait_lookups_done();
    idle_window(32, 64);
    expect_register(REG_ECC_ERR_INFO, 32'h00ff_3fff, {8'd0, 8'h20, 4'b0010, slot}, "ECC_ERR_INFO after idle");
    expect_register(REG_CNT_ECC_CORRECTED, '1, 32'd1, "CNT_ECC_CORRECTED after a lookup and idle");
    idle_window(32, 64);
    expect_table_read(slot, entry, 8'h20, COMMAND_LATENCY_SEEN, "entry with a check-bit error after idle");
    expect_register(REG_CNT_ECC_CORRECTED, '1, 32'd2, "CNT_ECC_CORRECTED after a read and idle");

    // Registers after idle, learning off
    reg_write(REG_SWEEP_INTERVAL, 32'h0000_1234);
    reg_write(REG_CPU_TIMEOUT, 32'h0000_0321);
    reg_write(REG_CTRL, 32'd0);
    idle_window(32, 64);
    expect_register(REG_SWEEP_INTERVAL, '1, 32'h0000_1234, "SWEEP_INTERVAL after idle");
    expect_register(REG_CPU_TIMEOUT, '1, 32'h0000_0321, "CPU_TIMEOUT after idle");
    expect_register(REG_CTRL, '1, 32'd0, "CTRL after idle");
    key = fresh_key();
    lookup(key, 1'b1, 24'h123456, OUTCOME_MISS, 24'h0);
    wait_lookups_done();
    idle_window(32, 64);
    lookup(key, 1'b0, 24'h0, OUTCOME_MISS, 24'h0);
    wait_lookups_done();
    expect_register(REG_CNT_LEARN_QUEUED, '1, 32'd1, "CNT_LEARN_QUEUED with learn_en clear");
    reg_write(REG_CTRL, 32'd1);

    // Sensor readings, then the sensor off. The sensor runs, so this wait
    // is no idle window.
    thermal_monitor_ctrl_pkg::temp_code = 300;
    thermal_monitor_ctrl_pkg::droop_code = 77;
    reg_write(REG_TS_CTRL, 32'h0000_0091);
    repeat (80) @(posedge clk);
    expect_register(REG_TS_TEMP, 32'h0001_03ff, 32'h0001_0000 | 32'(300 + 9 - 8), "TS_TEMP");
    expect_register(REG_TS_DROOP, 32'h0001_00ff, 32'h0001_0000 | 32'd77, "TS_DROOP");
    reg_write(REG_TS_CTRL, 32'h0000_0080);
    repeat (64) @(posedge clk);
    expect_register(REG_TS_TEMP, 32'h0001_03ff, 32'd0, "TS_TEMP with the sensor off");
    judge_gates(1'b0, 1'b1, 1'b0);
  endtask

  // Run: shift with random pins, then the reset and the initialization
  task automatic run_shift();
    logic [63:0] keys[$];
    logic [23:0] sources[$];
    logic [63:0] key;

    watchdog_cycles = 6000;
    reset_and_initialize();
    passthrough_traffic = 1'b1;
    for (int i = 0; i < 8; i++) begin
      keys.push_back(fresh_key());
      sources.push_back(24'(random64()));
      lookup(keys[i], 1'b1, sources[i], OUTCOME_MISS, 24'h0);
    end
    wait_lookups_done();
    repeat (60) @(posedge clk);
    foreach (keys[i])
      lookup(keys[i], 1'b0, 24'h0, OUTCOME_HIT, sources[i]);
    wait_lookups_done();
    reg_write(REG_SWEEP_INTERVAL, 32'd16);
    reg_write(REG_CTRL, 32'd3);
    reg_write(REG_TS_CTRL, 32'h0000_0041);
    repeat (100) @(posedge clk);

    // Shift at 4.0 ns with random values on every input
    @(negedge clk);
    passthrough_traffic = 1'b0;
    lookup_checks_on = 1'b0;
    fdb_gate_pkg::macro_check_on = 1'b0;
    junk_on = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    half_period_ns = 2.0;
    fdb_gate_pkg::window = WINDOW_SHIFT;
    repeat (64) @(posedge clk);
    @(negedge clk);
    fdb_gate_pkg::window = WINDOW_NONE;
    junk_on = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    half_period_ns = period_ns / 2.0;
    fdb_gate_pkg::macro_check_on = 1'b1;

    // Back in func, both resets and the initialization
    reset_and_initialize();
    expect_register(REG_ID, '1, ID_VALUE, "ID after the test");
    expect_register(REG_CTRL, '1, 32'd1, "CTRL after the test");
    expect_register(REG_SWEEP_INTERVAL, '1, 32'd256, "SWEEP_INTERVAL after the test");
    expect_register(REG_CPU_TIMEOUT, '1, 32'd1024, "CPU_TIMEOUT after the test");
    expect_register(REG_TS_CTRL, '1, 32'h0000_0080, "TS_CTRL after the test");
    expect_register(REG_TBL_STATUS, '1, 32'd0, "TBL_STATUS after the test");
    expect_register(REG_ECC_ERR_INFO, '1, 32'd0, "ECC_ERR_INFO after the test");
    for (int address = REG_CNT_LOOKUPS; address <= REG_CNT_ECC_UNCORR; address += 4)
      expect_register(16'(address), '1, 32'd0, $sformatf("counter at %04h after the test", address));
    foreach (keys[i])
      lookup(keys[i], 1'b0, 24'h0, OUTCOME_MISS, 24'h0);
    lookup(fresh_key(), 1'b0, 24'h0, OUTCOME_MISS, 24'h0);
    wait_lookups_done();
    for (int way = 0; way < 8; way++)
      expect_table_read(slot_of(keys[0], way), 90'd0, 8'h00, COMMAND_LATENCY_SEEN, "bucket after the test");
    key = fresh_key();
    lookup(key, 1'b1, 24'h0d0e0f, OUTCOME_MISS, 24'h0);
    wait_lookups_done();
    repeat (20) @(posedge clk);
    lookup(key, 1'b0, 24'h0, OUTCOME_HIT, 24'h0d0e0f);
    wait_lookups_done();
    idle_window(48, 200);
    judge_gates(1'b0, 1'b1, 1'b1);
  endtask

  task automatic finish_run();
    wait_lookups_done();
    $display("FIGURE cycles %0d", cycle);
    if (in_flight.size() > 0)
      fail($sformatf("%0d lookups left unanswered", in_flight.size()));
    finish_with_verdict();
  endtask

  // Main sequence
  int selected_run = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("period_ns=%f", period_ns))
      note("no +period_ns given, using 0.84 ns");
    list_gates = $test$plusargs("list_gates");
    half_period_ns = period_ns / 2.0;
    $display("run %s period %0.3f ns", test_name, period_ns);
    load_tables();
    fork
      forever #(half_period_ns) clk = ~clk;
    join_none
    repeat (3) @(posedge clk);
    @(negedge clk);
    fdb_gate_pkg::macro_check_on = 1'b1;
    case (test_name)
      "activity":   selected_run = 1;
      "idle_cases": selected_run = 2;
      "shift":      selected_run = 3;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
  end

  // One process per run keeps each compiled function small
  initial begin
    wait (selected_run == 1);
    run_activity();
    finish_run();
  end

  initial begin
    wait (selected_run == 2);
    run_idle_cases();
    finish_run();
  end

  initial begin
    wait (selected_run == 3);
    run_shift();
    finish_run();
  end

endmodule
