// Module body shared by the benches in tests
// The bench declares test_name and RANDOM_START ahead of the include, and
// its lookup_t as well unless it defines FDB_BENCH_OWN_PINS.

  // Clock, phase and resets
  real    period_ns = 0.84;
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   aresetn = 1'b0;
  logic   aclken = 1'b0;
  longint cycle = 0;

  // A bench that defines FDB_BENCH_OWN_PINS drives the inputs with its own
  // continuous assignments and register master, so they get no start value
`ifdef FDB_BENCH_OWN_PINS
  `define FDB_START(value)
`else
  `define FDB_START(value) = value
`endif

  // Lookup port
  logic         lkp_valid `FDB_START(1'b0);
  logic [63:0]  lkp_key `FDB_START('0);
  logic         lkp_learn `FDB_START(1'b0);
  logic [23:0]  lkp_src_result `FDB_START('0);
  logic [7:0]   lkp_tag `FDB_START('0);
  logic         lkp_ready;
  logic         rsp_valid;
  logic         rsp_hit;
  logic [23:0]  rsp_result;
  logic [7:0]   rsp_tag;

  // Pass-through
  logic         pt_in_valid `FDB_START(1'b0);
  logic [511:0] pt_in_data `FDB_START('0);
  logic         pt_out_valid;
  logic [511:0] pt_out_data;

  // AXI4-Lite
  logic         axi_awvalid `FDB_START(1'b0);
  logic         axi_awready;
  logic [15:0]  axi_awaddr `FDB_START('0);
  logic [2:0]   axi_awprot `FDB_START(3'b010);
  logic         axi_wvalid `FDB_START(1'b0);
  logic         axi_wready;
  logic [31:0]  axi_wdata `FDB_START('0);
  logic [3:0]   axi_wstrb `FDB_START(4'hf);
  logic         axi_bvalid;
  logic         axi_bready `FDB_START(1'b0);
  logic [1:0]   axi_bresp;
  logic         axi_arvalid `FDB_START(1'b0);
  logic         axi_arready;
  logic [15:0]  axi_araddr `FDB_START('0);
  logic [2:0]   axi_arprot `FDB_START(3'b010);
  logic         axi_rvalid;
  logic         axi_rready `FDB_START(1'b0);
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  // Test pins and sensor alarm
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in `FDB_START('0);
  logic [15:0]  scan_out;
  logic         ts_alarm;

  `undef FDB_START

  hearne_fdb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .aclken         (aclken),
    .lkp_valid      (lkp_valid),
    .lkp_key        (lkp_key),
    .lkp_learn      (lkp_learn),
    .lkp_src_result (lkp_src_result),
    .lkp_tag        (lkp_tag),
    .lkp_ready      (lkp_ready),
    .rsp_valid      (rsp_valid),
    .rsp_hit        (rsp_hit),
    .rsp_result     (rsp_result),
    .rsp_tag        (rsp_tag),
    .pt_in_valid    (pt_in_valid),
    .pt_in_data     (pt_in_data),
    .pt_out_valid   (pt_out_valid),
    .pt_out_data    (pt_out_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awprot     (axi_awprot),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arprot     (axi_arprot),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ts_alarm       (ts_alarm)
  );

  // Errors
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  // Random numbers
  // The bench's own xorshift, from the bench's RANDOM_START, keeps the
  // stimulus the same on every simulator and on the netlists.
  longint unsigned random_state = RANDOM_START;

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  // Clock count and AXI phase
  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) aclken <= ~aclken;

  // Watchdog
  longint watchdog_cycles = 12000;

  always @(posedge clk) begin
    if (cycle >= watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog, run %s did not finish", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Verdict
  function automatic void finish_with_verdict();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in run %s", error_count, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Registers
  localparam logic [15:0] REG_ID                = 16'h0000;
  localparam logic [15:0] REG_CTRL              = 16'h0004;
  localparam logic [15:0] REG_STATUS            = 16'h0008;
  localparam logic [15:0] REG_SWEEP_INTERVAL    = 16'h000C;
  localparam logic [15:0] REG_CPU_TIMEOUT       = 16'h0010;
  localparam logic [15:0] REG_TBL_INDEX         = 16'h0020;
  localparam logic [15:0] REG_TBL_KEY_LO        = 16'h0024;
  localparam logic [15:0] REG_TBL_KEY_HI        = 16'h0028;
  localparam logic [15:0] REG_TBL_RESULT        = 16'h002C;
  localparam logic [15:0] REG_TBL_CHECK_FLIP    = 16'h0030;
  localparam logic [15:0] REG_TBL_CMD           = 16'h0034;
  localparam logic [15:0] REG_TBL_STATUS        = 16'h0038;
  localparam logic [15:0] REG_TBL_RD_KEY_LO     = 16'h003C;
  localparam logic [15:0] REG_TBL_RD_KEY_HI     = 16'h0040;
  localparam logic [15:0] REG_TBL_RD_RESULT     = 16'h0044;
  localparam logic [15:0] REG_TBL_RD_CHECK      = 16'h0048;
  localparam logic [15:0] REG_HASH_0_1          = 16'h0050;
  localparam logic [15:0] REG_ECC_ERR_INFO      = 16'h0060;
  localparam logic [15:0] REG_CNT_LOOKUPS       = 16'h0080;
  localparam logic [15:0] REG_CNT_HITS          = 16'h0084;
  localparam logic [15:0] REG_CNT_LEARN_QUEUED  = 16'h0088;
  localparam logic [15:0] REG_CNT_DROP_FULL     = 16'h008C;
  localparam logic [15:0] REG_CNT_DROP_DUP      = 16'h0090;
  localparam logic [15:0] REG_CNT_INSERTS       = 16'h0094;
  localparam logic [15:0] REG_CNT_BUCKET_FULL   = 16'h0098;
  localparam logic [15:0] REG_CNT_AGED          = 16'h009C;
  localparam logic [15:0] REG_CNT_CPU_TIMEOUT   = 16'h00A8;
  localparam logic [15:0] REG_CNT_ECC_CORRECTED = 16'h00AC;
  localparam logic [15:0] REG_CNT_ECC_UNCORR    = 16'h00B0;
  localparam logic [15:0] REG_TS_CTRL           = 16'h00C0;
  localparam logic [15:0] REG_TS_TEMP           = 16'h00C4;
  localparam logic [15:0] REG_TS_DROOP          = 16'h00C8;

  localparam logic [31:0] ID_VALUE = 32'h4846_4442;
  localparam logic [1:0]  CMD_READ = 2'd1;
  localparam logic [1:0]  CMD_WRITE = 2'd2;
  localparam logic [1:0]  CMD_HASH = 2'd3;
  localparam logic [1:0]  AXI_OKAY = 2'b00;

  // Buckets
  // Index bit b of way w is the parity of the key bits in row 9w + b of the
  // reference model's H3 table (tests/cases/h3_rows.hex, read by the bench).
  logic [63:0] h3_rows [0:71];

  function automatic logic [8:0] bucket_of(input logic [63:0] key, input int way);
    logic [8:0] index;
    for (int b = 0; b < 9; b++)
      index[b] = ^(key & h3_rows[9 * way + b]);
    return index;
  endfunction

  // Learned results
  function automatic logic [23:0] source_of(input logic [63:0] key);
    return key[23:0] ^ key[47:24] ^ {key[63:56], key[15:0]} ^ 24'h5a5a5a;
  endfunction

`ifndef FDB_BENCH_OWN_PINS
  // AXI master
  // One engine does the handshakes. The slave samples only in cycles with
  // aclken high, so the engine looks at the pins in those cycles alone.
  localparam int AXI_WAIT_LIMIT = 200;

  bit          axi_busy = 1'b0;
  bit          axi_go = 1'b0;
  bit          axi_is_write = 1'b0;
  bit          axi_done = 1'b0;
  logic [15:0] axi_address = '0;
  logic [31:0] axi_data = '0;
  logic [1:0]  axi_response = '0;
  bit          axi_active = 1'b0;
  bit          address_taken = 1'b0;
  bit          data_taken = 1'b0;
  longint      axi_start = 0;
  longint      axi_handshake_cycle = 0;

  always @(posedge clk) begin
    if (!axi_active && axi_go) begin
      axi_active = 1'b1;
      axi_go = 1'b0;
      address_taken = 1'b0;
      data_taken = !axi_is_write;
      axi_start = cycle;
      if (axi_is_write) begin
        axi_awvalid <= 1'b1;
        axi_awaddr <= axi_address;
        axi_wvalid <= 1'b1;
        axi_wdata <= axi_data;
        axi_bready <= 1'b1;
      end else begin
        axi_arvalid <= 1'b1;
        axi_araddr <= axi_address;
        axi_rready <= 1'b1;
      end
    end else if (axi_active) begin
      bit finished;
      finished = 1'b0;
      if (aclken) begin
        if (axi_is_write && axi_bvalid) begin
          if (!(address_taken && data_taken))
            fail($sformatf("write to 0x%04h answered before its address and data were taken", axi_address));
          axi_response = axi_bresp;
          finished = 1'b1;
        end else if (!axi_is_write && axi_rvalid) begin
          if (!address_taken)
            fail($sformatf("read of 0x%04h answered before its address was taken", axi_address));
          axi_data = axi_rdata;
          axi_response = axi_rresp;
          finished = 1'b1;
        end else begin
          if (axi_is_write && !address_taken && axi_awready) begin
            address_taken = 1'b1;
            axi_awvalid <= 1'b0;
          end
          if (axi_is_write && !data_taken && axi_wready) begin
            data_taken = 1'b1;
            axi_wvalid <= 1'b0;
          end
          if (!axi_is_write && !address_taken && axi_arready) begin
            address_taken = 1'b1;
            axi_arvalid <= 1'b0;
          end
          if (address_taken && data_taken && axi_handshake_cycle < axi_start)
            axi_handshake_cycle = cycle;
        end
      end
      if (!finished && cycle - axi_start > AXI_WAIT_LIMIT) begin
        fail($sformatf("register access at 0x%04h got no response in %0d cycles", axi_address, AXI_WAIT_LIMIT));
        axi_response = 2'b11;
        finished = 1'b1;
      end
      if (finished) begin
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        axi_bready <= 1'b0;
        axi_arvalid <= 1'b0;
        axi_rready <= 1'b0;
        axi_active = 1'b0;
        axi_done = 1'b1;
      end
    end
  end

  task automatic axi_access(input bit is_write, input logic [15:0] address, inout logic [31:0] data);
    while (axi_busy)
      @(posedge clk);
    axi_busy = 1'b1;
    axi_is_write = is_write;
    axi_address = address;
    axi_data = data;
    axi_done = 1'b0;
    axi_go = 1'b1;
    do
      @(posedge clk);
    while (!axi_done);
    data = axi_data;
    if (axi_response !== AXI_OKAY)
      fail($sformatf("%s of 0x%04h answered %0d", is_write ? "write" : "read", address, axi_response));
    axi_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    data = value;
    axi_access(1'b1, address, data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] data;
    data = '0;
    axi_access(1'b0, address, data);
    value = data;
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== expected)
      fail($sformatf("%s reads %0h, expected %0h", name, data & mask, expected));
  endtask

  // Lookup monitor
  // The bench's lookup_t carries at least key, tag and issued. Every lookup
  // is answered in order, LOOKUP_LATENCY cycles after it was accepted.
  localparam int LOOKUP_LATENCY = 8;

  lookup_t    driven_lookup;
  logic [7:0] next_tag = '0;
  lookup_t    inflight [$];
  bit         monitors_on = 1'b0;
  longint     answered_lookups = 0;

  function automatic void accept_lookup(output lookup_t accepted);
    accepted = driven_lookup;
    accepted.issued = cycle;
    inflight.push_back(accepted);
  endfunction

  function automatic bit take_response(output lookup_t answered);
    if (!rsp_valid && (rsp_hit || rsp_result != 0 || rsp_tag != 0))
      fail($sformatf("rsp_hit, rsp_result or rsp_tag not zero without rsp_valid (%b %h %h)",
                     rsp_hit, rsp_result, rsp_tag));
    if (!rsp_valid)
      return 1'b0;
    if (inflight.size() == 0) begin
      fail($sformatf("response (tag %h) with no lookup outstanding", rsp_tag));
      return 1'b0;
    end
    answered = inflight.pop_front();
    if (cycle - answered.issued != LOOKUP_LATENCY)
      fail($sformatf("lookup of key %h answered after %0d cycles", answered.key, cycle - answered.issued));
    if (rsp_tag !== answered.tag)
      fail($sformatf("response tag %h, expected %h", rsp_tag, answered.tag));
    answered_lookups++;
    return 1'b1;
  endfunction

  function automatic void drop_unanswered();
    while (inflight.size() > 0 && cycle - inflight[0].issued > LOOKUP_LATENCY) begin
      fail($sformatf("lookup of key %h (tag %h) got no response", inflight[0].key, inflight[0].tag));
      void'(inflight.pop_front());
    end
  endfunction

  // Power-on reset
  // Both resets are released between clock edges, eight cycles after the
  // clock starts, and the table initialization must end within 400 cycles.
  task automatic start_clock_and_reset();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    repeat (8)
      @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    aresetn = 1'b1;
    while (!lkp_ready && cycle < 400)
      @(posedge clk);
    if (!lkp_ready)
      fail("lkp_ready did not rise after the reset");
    @(posedge clk);
  endtask
`endif
