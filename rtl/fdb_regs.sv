// Register file behind the AXI slave: configuration, status, event counters,
// ECC error capture, sensor registers and the table command interface. Writes
// arrive one at a time from fdb_axi_slave, and reads are a plain multiplexer
// that the slave samples. A TBL_CMD write waits in one pending slot until
// fdb_cpu_access is idle, and is then passed on with the table registers.
module fdb_regs
  import fdb_pkg::*;
#(
  parameter int CAM_DEPTH = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_en,

  // from fdb_axi_slave; address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      reg_wr_valid,
  input  logic [15:0]               reg_wr_addr,
  input  logic [31:0]               reg_wr_data,
  input  logic [3:0]                reg_wr_strb,
  input  logic [3:0]                reg_wr_tag,
  output logic                      reg_wr_command,
  input  logic [15:0]               reg_rd_addr,
  output logic [31:0]               reg_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // configuration
  output logic                      learn_en,
  output logic                      sweep_en,
  output logic [15:0]               sweep_interval,
  output logic [15:0]               timeout_cycles,

  // status
  input  logic                      init_done,
  input  logic [5:0]                queue_level,
  input  logic                      queue_full,
  input  logic [4:0]                cam_level,

  // table commands to fdb_cpu_access
  output logic                      cmd_valid,
  output logic [1:0]                cmd_op,
  output logic [ID_W-1:0]           cmd_index,
  output logic [KEY_W-1:0]          cmd_key,
  output logic [RESULT_W-1:0]       cmd_result,
  output logic                      cmd_valid_bit,
  output logic                      cmd_static_bit,
  output logic [CHECK_W-1:0]        cmd_check_flip,
  output logic [3:0]                cmd_tag,

  // completion from fdb_cpu_access
  input  logic                      cmd_busy,
  input  logic                      done_valid,
  input  logic                      done_error,
  input  logic                      cpu_timeout,
  input  logic [KEY_W-1:0]          rd_key,
  input  logic [RESULT_W-1:0]       rd_result,
  input  logic                      rd_valid_bit,
  input  logic                      rd_static_bit,
  input  logic [CHECK_W-1:0]        rd_check,
  input  logic                      rd_corrected,
  input  logic                      rd_uncorrectable,
  input  logic [CHECK_W-1:0]        rd_syndrome,
  input  logic [WAYS*INDEX_W-1:0]   hash_index,

  // lookup answers and errors
  input  logic                      rsp_valid,
  input  logic                      rsp_hit,
  input  logic                      l6_valid,
  input  logic [3:0]                l6_ecc_corrected_count,
  input  logic [3:0]                l6_ecc_uncorrectable_count,
  input  logic                      l6_ecc_error,
  input  logic [ID_W-1:0]           l6_ecc_id,
  input  logic                      l6_ecc_uncorrectable,
  input  logic [CHECK_W-1:0]        l6_ecc_syndrome,

  // events
  input  logic                      learn_queued,
  input  logic                      drop_full,
  input  logic                      drop_duplicate,
  input  logic                      insert_done,
  input  logic                      bucket_full,
  input  logic                      aged_delete,
  input  logic                      delete_cancelled,
  input  logic                      sweep_skip,

  // sensor
  output logic                      ts_enable,
  output logic [3:0]                ts_trim,
  input  logic [9:0]                ts_temp,
  input  logic [7:0]                ts_droop,
  input  logic                      ts_valid,
  input  logic                      ts_alarm_sync
);

  // Word addresses
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CTRL = 14'h0001;
  localparam logic [13:0] ADDR_STATUS = 14'h0002;
  localparam logic [13:0] ADDR_SWEEP_INTERVAL = 14'h0003;
  localparam logic [13:0] ADDR_CPU_TIMEOUT = 14'h0004;
  localparam logic [13:0] ADDR_TBL_INDEX = 14'h0008;
  localparam logic [13:0] ADDR_TBL_KEY_LO = 14'h0009;
  localparam logic [13:0] ADDR_TBL_KEY_HI = 14'h000A;
  localparam logic [13:0] ADDR_TBL_RESULT = 14'h000B;
  localparam logic [13:0] ADDR_TBL_CHECK_FLIP = 14'h000C;
  localparam logic [13:0] ADDR_TBL_CMD = 14'h000D;
  localparam logic [13:0] ADDR_TBL_STATUS = 14'h000E;
  localparam logic [13:0] ADDR_TBL_RD_KEY_LO = 14'h000F;
  localparam logic [13:0] ADDR_TBL_RD_KEY_HI = 14'h0010;
  localparam logic [13:0] ADDR_TBL_RD_RESULT = 14'h0011;
  localparam logic [13:0] ADDR_TBL_RD_CHECK = 14'h0012;
  localparam logic [13:0] ADDR_HASH_0_1 = 14'h0014;
  localparam logic [13:0] ADDR_HASH_2_3 = 14'h0015;
  localparam logic [13:0] ADDR_HASH_4_5 = 14'h0016;
  localparam logic [13:0] ADDR_HASH_6_7 = 14'h0017;
  localparam logic [13:0] ADDR_ECC_ERR_INFO = 14'h0018;
  localparam logic [13:0] ADDR_COUNTERS = 14'h0020;
  localparam logic [13:0] ADDR_TS_CTRL = 14'h0030;
  localparam logic [13:0] ADDR_TS_TEMP = 14'h0031;
  localparam logic [13:0] ADDR_TS_DROOP = 14'h0032;
  localparam logic [13:0] ADDR_TS_ALARM = 14'h0033;

  localparam logic [31:0] ID_VALUE = 32'h4846_4442;

  // Counters in address order from CNT_LOOKUPS
  localparam int COUNTERS = 13;
  localparam int CNT_LOOKUPS = 0;
  localparam int CNT_HITS = 1;
  localparam int CNT_LEARN_QUEUED = 2;
  localparam int CNT_DROP_FULL = 3;
  localparam int CNT_DROP_DUP = 4;
  localparam int CNT_INSERTS = 5;
  localparam int CNT_BUCKET_FULL = 6;
  localparam int CNT_AGED = 7;
  localparam int CNT_DELETE_CANCEL = 8;
  localparam int CNT_SWEEP_SKIP = 9;
  localparam int CNT_CPU_TIMEOUT = 10;
  localparam int CNT_ECC_CORRECTED = 11;
  localparam int CNT_ECC_UNCORR = 12;

  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [15:0] SWEEP_INTERVAL_MIN = 16'd4;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value,
                                              input logic [31:0] new_value,
                                              input logic [3:0]  strobe);
    logic [31:0] merged;
    for (int i = 0; i < 4; i++)
      merged[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    return merged;
  endfunction

  logic        learn_en_q;
  logic        sweep_en_q;
  logic [15:0] sweep_interval_q;
  logic [15:0] cpu_timeout_q;
  logic [11:0] tbl_index_q;
  logic [63:0] tbl_key_q;
  logic [25:0] tbl_result_q;
  logic [7:0]  tbl_check_flip_q;
  logic        ts_enable_q;
  logic [3:0]  ts_trim_q;

  logic        pending_q;
  logic [1:0]  pending_op_q;
  logic [3:0]  pending_tag_q;
  logic [1:0]  running_op_q;
  logic [ID_W-1:0] running_index_q;
  logic        timed_out_q;

  // Each counter is written from the block of its own clock
  /* verilator lint_off MULTIDRIVEN */
  logic [COUNTERS-1:0][31:0] counter_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [31:0] counter_word;
  logic [3:0]  counter_step [COUNTERS];
  logic [16:0] counter_low [COUNTERS];
  logic [15:0] counter_high [COUNTERS];
  logic [31:0] counter_next [COUNTERS];
  logic [COUNTERS-1:0] event_q;
  logic [3:0]  corrected_step_q;
  logic [3:0]  uncorrectable_step_q;
  logic        lookup_error_q;
  logic [ID_W-1:0] lookup_error_id_q;
  logic        lookup_error_uncorrectable_q;
  logic [CHECK_W-1:0] lookup_error_syndrome_q;
  logic        cpu_read_error_q;

  logic        info_valid_q;
  logic [ID_W-1:0] info_id_q;
  logic        info_uncorrectable_q;
  logic [CHECK_W-1:0] info_syndrome_q;

  logic [13:0] write_word;
  logic [13:0] read_word;
  logic [31:0] write_merged;
  logic        counter_write;
  logic [3:0]  counter_select;
  logic        cpu_read_done;
  logic [COUNTERS-1:0] event_now;
  logic        info_capture;
  logic [ID_W-1:0] capture_id;
  logic        capture_uncorrectable;
  logic [CHECK_W-1:0] capture_syndrome;
  logic        busy;
  logic [4:0]  queue_shown;

  logic        config_enable;
  logic        config_clk;
  logic        table_enable;
  logic        table_clk;
  logic        running_enable;
  logic        running_clk;
  logic        counter_write_near;
  logic        info_enable;
  logic        info_clk;

  assign write_word = reg_wr_addr[15:2];
  assign read_word = reg_rd_addr[15:2];

  // Table command decode
  assign reg_wr_command = reg_wr_valid && write_word == ADDR_TBL_CMD && reg_wr_strb[0] && reg_wr_data[1:0] != 2'd0;

  // Read-write registers
  // The gates decode word address bit 3 only, which splits the configuration
  // registers from the table registers (words 8 to 13). The full address
  // compare stays inside.
  assign config_enable = !rst_n || (reg_wr_valid && !write_word[3]);
  assign table_enable = !rst_n || (reg_wr_valid && write_word[3]) || (cmd_valid && pending_op_q == OP_WRITE);

  fdb_clock_gate u_config_gate (
    .clk     (clk),
    .en      (config_enable),
    .test_en (test_en),
    .gclk    (config_clk)
  );

  fdb_clock_gate u_table_gate (
    .clk     (clk),
    .en      (table_enable),
    .test_en (test_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      learn_en_q <= 1'b1;
      sweep_en_q <= 1'b0;
      sweep_interval_q <= 16'd256;
      cpu_timeout_q <= 16'd1024;
      ts_enable_q <= 1'b0;
      ts_trim_q <= 4'd8;
    end else begin
      case (write_word)
        ADDR_CTRL: begin
          learn_en_q <= write_merged[0];
          sweep_en_q <= write_merged[1];
        end
        ADDR_SWEEP_INTERVAL: sweep_interval_q <= write_merged[15:0];
        ADDR_CPU_TIMEOUT: cpu_timeout_q <= write_merged[15:0];
        ADDR_TS_CTRL: begin
          ts_enable_q <= write_merged[0];
          ts_trim_q <= write_merged[7:4];
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      tbl_index_q <= '0;
      tbl_key_q <= '0;
      tbl_result_q <= '0;
      tbl_check_flip_q <= '0;
    end else begin
      if (reg_wr_valid) begin
        case (write_word)
          ADDR_TBL_INDEX: tbl_index_q <= write_merged[11:0];
          ADDR_TBL_KEY_LO: tbl_key_q[31:0] <= write_merged;
          ADDR_TBL_KEY_HI: tbl_key_q[63:32] <= write_merged;
          ADDR_TBL_RESULT: tbl_result_q <= write_merged[25:0];
          ADDR_TBL_CHECK_FLIP: tbl_check_flip_q <= write_merged[7:0];
          default: ;
        endcase
      end

      // The check-bit mask serves one table write only
      if (cmd_valid && pending_op_q == OP_WRITE)
        tbl_check_flip_q <= '0;
    end
  end

  always_comb begin
    case (write_word)
      ADDR_CTRL: write_merged = merge_bytes({30'd0, sweep_en_q, learn_en_q}, reg_wr_data, reg_wr_strb);
      ADDR_SWEEP_INTERVAL: write_merged = merge_bytes({16'd0, sweep_interval_q}, reg_wr_data, reg_wr_strb);
      ADDR_CPU_TIMEOUT: write_merged = merge_bytes({16'd0, cpu_timeout_q}, reg_wr_data, reg_wr_strb);
      ADDR_TBL_INDEX: write_merged = merge_bytes({20'd0, tbl_index_q}, reg_wr_data, reg_wr_strb);
      ADDR_TBL_KEY_LO: write_merged = merge_bytes(tbl_key_q[31:0], reg_wr_data, reg_wr_strb);
      ADDR_TBL_KEY_HI: write_merged = merge_bytes(tbl_key_q[63:32], reg_wr_data, reg_wr_strb);
      ADDR_TBL_RESULT: write_merged = merge_bytes({6'd0, tbl_result_q}, reg_wr_data, reg_wr_strb);
      ADDR_TBL_CHECK_FLIP: write_merged = merge_bytes({24'd0, tbl_check_flip_q}, reg_wr_data, reg_wr_strb);
      ADDR_TS_CTRL: write_merged = merge_bytes({24'd0, ts_trim_q, 3'd0, ts_enable_q}, reg_wr_data, reg_wr_strb);
      default: write_merged = reg_wr_data;
    endcase
  end

  // Configuration outputs
  assign learn_en = learn_en_q;
  assign sweep_en = sweep_en_q;
  assign sweep_interval = sweep_interval_q < SWEEP_INTERVAL_MIN ? SWEEP_INTERVAL_MIN : sweep_interval_q;
  assign timeout_cycles = cpu_timeout_q;
  assign ts_enable = ts_enable_q;
  assign ts_trim = ts_trim_q;

  // Table command slot
  // A TBL_CMD write after an AXI reset may find the slot full while the old
  // command still waits; the new one replaces it, since its response is owed
  // to nobody.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      timed_out_q <= 1'b0;
    end else begin
      if (reg_wr_command) begin
        pending_q <= 1'b1;
      end else if (cmd_valid) begin
        pending_q <= 1'b0;
      end

      if (cmd_valid)
        timed_out_q <= 1'b0;
      else if (done_valid && cpu_timeout)
        timed_out_q <= 1'b1;
    end
  end

  // TBL_CMD is word 13, so its command fields share the table gate
  always_ff @(posedge table_clk) begin
    if (rst_n && reg_wr_command) begin
      pending_op_q <= reg_wr_data[1:0];
      pending_tag_q <= reg_wr_tag;
    end
  end

  assign running_enable = cmd_valid;

  fdb_clock_gate u_running_gate (
    .clk     (clk),
    .en      (running_enable),
    .test_en (test_en),
    .gclk    (running_clk)
  );

  always_ff @(posedge running_clk) begin
    running_op_q <= pending_op_q;
    running_index_q <= tbl_index_q;
  end

  assign cmd_valid = pending_q & ~cmd_busy;
  assign cmd_op = pending_op_q;
  assign cmd_tag = pending_tag_q;
  assign cmd_index = tbl_index_q;
  assign cmd_key = tbl_key_q;
  assign cmd_result = tbl_result_q[23:0];
  assign cmd_valid_bit = tbl_result_q[24];
  assign cmd_static_bit = tbl_result_q[25];
  assign cmd_check_flip = tbl_check_flip_q;

  assign busy = pending_q | cmd_busy;
  assign cpu_read_done = done_valid & ~done_error & running_op_q == OP_READ;

  // Events
  // Every event is registered here first, because most of them come from
  // across the block.
  always_comb begin
    event_now = '0;
    event_now[CNT_LOOKUPS] = rsp_valid;
    event_now[CNT_HITS] = rsp_valid & rsp_hit;
    event_now[CNT_LEARN_QUEUED] = learn_queued;
    event_now[CNT_DROP_FULL] = drop_full;
    event_now[CNT_DROP_DUP] = drop_duplicate;
    event_now[CNT_INSERTS] = insert_done;
    event_now[CNT_BUCKET_FULL] = bucket_full;
    event_now[CNT_AGED] = aged_delete;
    event_now[CNT_DELETE_CANCEL] = delete_cancelled;
    event_now[CNT_SWEEP_SKIP] = sweep_skip;
    event_now[CNT_CPU_TIMEOUT] = done_valid & cpu_timeout;
    event_now[CNT_ECC_CORRECTED] = cpu_read_done & rd_corrected;
    event_now[CNT_ECC_UNCORR] = cpu_read_done & rd_uncorrectable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
      corrected_step_q <= '0;
      uncorrectable_step_q <= '0;
      lookup_error_q <= 1'b0;
      cpu_read_error_q <= 1'b0;
    end else begin
      event_q <= event_now;
      corrected_step_q <= ({4{l6_valid}} & l6_ecc_corrected_count) + 4'(event_now[CNT_ECC_CORRECTED]);
      uncorrectable_step_q <= ({4{l6_valid}} & l6_ecc_uncorrectable_count) + 4'(event_now[CNT_ECC_UNCORR]);
      lookup_error_q <= l6_valid & l6_ecc_error;
      cpu_read_error_q <= cpu_read_done & (rd_corrected | rd_uncorrectable);
    end
  end

  always_ff @(posedge clk) begin
    lookup_error_id_q <= l6_ecc_id;
    lookup_error_uncorrectable_q <= l6_ecc_uncorrectable;
    lookup_error_syndrome_q <= l6_ecc_syndrome;
  end

  // Counters
  // Each count is added in two 16-bit halves, the upper one picked between
  // itself and itself plus one, to keep the carry off a 32-bit chain. A
  // clearing write and an event in the same cycle leave the count at the
  // event's step, so no event is lost.
  assign counter_write = reg_wr_valid && write_word[13:4] == ADDR_COUNTERS[13:4] && write_word[3:0] < 4'(COUNTERS);
  assign counter_select = write_word[3:0];

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (i == CNT_ECC_CORRECTED)
        counter_step[i] = corrected_step_q;
      else if (i == CNT_ECC_UNCORR)
        counter_step[i] = uncorrectable_step_q;
      else
        counter_step[i] = {3'd0, event_q[i]};

      counter_word = counter_q[i];
      counter_low[i] = {1'b0, counter_word[15:0]} + {13'd0, counter_step[i]};
      counter_high[i] = counter_word[31:16] + 16'd1;

      if (counter_write && counter_select == 4'(i))
        counter_next[i] = {28'd0, counter_step[i]};
      else if (!counter_low[i][16])
        counter_next[i] = {counter_word[31:16], counter_low[i][15:0]};
      else if (&counter_word[31:16])
        counter_next[i] = '1;
      else
        counter_next[i] = {counter_high[i], counter_low[i][15:0]};
    end
  end

  // CNT_LOOKUPS and CNT_HITS step in nearly every cycle at full load and stay
  // on the free clock. Every other counter's gate opens on its registered
  // step, on reset and on a write that may clear it. That write is decoded
  // from word address bits 5 and 3:0 only, and counter_next keeps the count
  // for any other word.
  assign counter_write_near = reg_wr_valid && write_word[5];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    if (i == CNT_LOOKUPS || i == CNT_HITS) begin : g_free
      always_ff @(posedge clk) begin
        if (!rst_n)
          counter_q[i] <= '0;
        else
          counter_q[i] <= counter_next[i];
      end
    end else begin : g_gated
      logic counter_enable;
      logic counter_clk;

      assign counter_enable = !rst_n || counter_step[i] != '0
                           || (counter_write_near && write_word[3:0] == 4'(i));

      fdb_clock_gate u_counter_gate (
        .clk     (clk),
        .en      (counter_enable),
        .test_en (test_en),
        .gclk    (counter_clk)
      );

      always_ff @(posedge counter_clk) begin
        if (!rst_n)
          counter_q[i] <= '0;
        else
          counter_q[i] <= counter_next[i];
      end
    end
  end

  // ECC error capture
  // A lookup error wins over a CPU read error in the same cycle.
  assign capture_id = lookup_error_q ? lookup_error_id_q : running_index_q;
  assign capture_uncorrectable = lookup_error_q ? lookup_error_uncorrectable_q : rd_uncorrectable;
  assign capture_syndrome = lookup_error_q ? lookup_error_syndrome_q : rd_syndrome;
  assign info_capture = lookup_error_q | cpu_read_error_q;

  // The gate decodes word address bits 4:3 of a write, and the full compare
  // stays inside.
  assign info_enable = !rst_n || (reg_wr_valid && write_word[4] && write_word[3])
                    || (info_capture && !info_valid_q);

  fdb_clock_gate u_info_gate (
    .clk     (clk),
    .en      (info_enable),
    .test_en (test_en),
    .gclk    (info_clk)
  );

  always_ff @(posedge info_clk) begin
    if (!rst_n) begin
      info_valid_q <= 1'b0;
      info_id_q <= '0;
      info_uncorrectable_q <= 1'b0;
      info_syndrome_q <= '0;
    end else if (reg_wr_valid && write_word == ADDR_ECC_ERR_INFO) begin
      info_valid_q <= info_capture;
      info_id_q <= info_capture ? capture_id : '0;
      info_uncorrectable_q <= info_capture & capture_uncorrectable;
      info_syndrome_q <= info_capture ? capture_syndrome : '0;
    end else if (info_capture && !info_valid_q) begin
      info_valid_q <= 1'b1;
      info_id_q <= capture_id;
      info_uncorrectable_q <= capture_uncorrectable;
      info_syndrome_q <= capture_syndrome;
    end
  end

  // Read multiplexer
  assign queue_shown = queue_level[5] ? 5'd31 : queue_level[4:0];

  always_comb begin
    reg_rd_data = '0;
    case (read_word)
      ADDR_ID: reg_rd_data = ID_VALUE;
      ADDR_CTRL: reg_rd_data = {30'd0, sweep_en_q, learn_en_q};
      ADDR_STATUS: reg_rd_data = {11'd0, 5'(CAM_DEPTH), 3'd0, busy, cam_level, queue_full, queue_shown, init_done};
      ADDR_SWEEP_INTERVAL: reg_rd_data = {16'd0, sweep_interval_q};
      ADDR_CPU_TIMEOUT: reg_rd_data = {16'd0, cpu_timeout_q};
      ADDR_TBL_INDEX: reg_rd_data = {20'd0, tbl_index_q};
      ADDR_TBL_KEY_LO: reg_rd_data = tbl_key_q[31:0];
      ADDR_TBL_KEY_HI: reg_rd_data = tbl_key_q[63:32];
      ADDR_TBL_RESULT: reg_rd_data = {6'd0, tbl_result_q};
      ADDR_TBL_CHECK_FLIP: reg_rd_data = {24'd0, tbl_check_flip_q};
      ADDR_TBL_STATUS: reg_rd_data = {16'd0, rd_syndrome, 4'd0, rd_uncorrectable, rd_corrected, timed_out_q, busy};
      ADDR_TBL_RD_KEY_LO: reg_rd_data = rd_key[31:0];
      ADDR_TBL_RD_KEY_HI: reg_rd_data = rd_key[63:32];
      ADDR_TBL_RD_RESULT: reg_rd_data = {6'd0, rd_static_bit, rd_valid_bit, rd_result};
      ADDR_TBL_RD_CHECK: reg_rd_data = {24'd0, rd_check};
      ADDR_HASH_0_1: reg_rd_data = {7'd0, hash_index[17:9], 7'd0, hash_index[8:0]};
      ADDR_HASH_2_3: reg_rd_data = {7'd0, hash_index[35:27], 7'd0, hash_index[26:18]};
      ADDR_HASH_4_5: reg_rd_data = {7'd0, hash_index[53:45], 7'd0, hash_index[44:36]};
      ADDR_HASH_6_7: reg_rd_data = {7'd0, hash_index[71:63], 7'd0, hash_index[62:54]};
      ADDR_ECC_ERR_INFO: reg_rd_data = {8'd0, info_syndrome_q, 2'd0, info_valid_q, info_uncorrectable_q, info_id_q};
      ADDR_TS_CTRL: reg_rd_data = {24'd0, ts_trim_q, 3'd0, ts_enable_q};
      ADDR_TS_TEMP: reg_rd_data = {15'd0, ts_valid, 6'd0, ts_temp};
      ADDR_TS_DROOP: reg_rd_data = {15'd0, ts_valid, 8'd0, ts_droop};
      ADDR_TS_ALARM: reg_rd_data = {31'd0, ts_alarm_sync};
      default: begin
        if (read_word[13:4] == ADDR_COUNTERS[13:4] && read_word[3:0] < 4'(COUNTERS))
          reg_rd_data = counter_q[read_word[3:0]];
      end
    endcase
  end

endmodule
