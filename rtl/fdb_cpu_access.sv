// CPU table access: one read, write or hash query at a time
//
// A command from the registers is held here until the table initialization
// has ended, then asks the bank arbiter for its slot. A read ends five cycles
// after its grant with the decoded entry, a write one cycle after its grant,
// and a hash query two cycles after it was accepted. A command that waits
// too long for its grant, or meets a core reset, ends with an error.
module fdb_cpu_access
  import fdb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_en,
  input  logic                       init_done,

  // Commands from the registers
  input  logic                       cmd_valid,
  input  logic [1:0]                 cmd_op,
  input  logic [ID_W-1:0]            cmd_index,
  input  logic [KEY_W-1:0]           cmd_key,
  input  logic [RESULT_W-1:0]        cmd_result,
  input  logic                       cmd_valid_bit,
  input  logic                       cmd_static_bit,
  input  logic [CHECK_W-1:0]         cmd_check_flip,
  input  logic [3:0]                 cmd_tag,
  input  logic [15:0]                timeout_cycles,

  // Completion
  output logic                       cmd_busy,
  output logic                       done_valid,
  output logic [3:0]                 done_tag,
  output logic                       done_error,
  output logic                       cpu_timeout,
  output logic [KEY_W-1:0]           rd_key,
  output logic [RESULT_W-1:0]        rd_result,
  output logic                       rd_valid_bit,
  output logic                       rd_static_bit,
  output logic [CHECK_W-1:0]         rd_check,
  output logic                       rd_corrected,
  output logic                       rd_uncorrectable,
  output logic [CHECK_W-1:0]         rd_syndrome,
  output logic [WAYS*INDEX_W-1:0]    hash_index,

  // Bank arbiter
  output logic                       cpu_rd_req,
  output logic [ID_W-1:0]            cpu_rd_id,
  input  logic                       cpu_rd_gnt,
  output logic                       cpu_wr_req,
  output logic [ID_W-1:0]            cpu_wr_id,
  output logic [ENTRY_W-1:0]         cpu_wr_entry,
  output logic [CHECK_W-1:0]         cpu_wr_check_flip,
  input  logic                       cpu_wr_gnt,
  input  logic                       bg_rsp_valid,
  input  logic [1:0]                 bg_rsp_requester,
  input  logic [ENTRY_W-1:0]         bg_rsp_entry,
  // Only the stored check bits of the raw code word are kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CODE_W-1:0]          bg_rsp_raw,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       bg_rsp_corrected,
  input  logic                       bg_rsp_uncorrectable,
  input  logic [CHECK_W-1:0]         bg_rsp_syndrome
);

  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_HASH  = 2'd3;
  localparam logic [15:0] TIMEOUT_MIN = 16'd16;

  logic                      busy;
  logic [1:0]                op;
  logic [ID_W-1:0]           index;
  logic [KEY_W-1:0]          key;
  logic [RESULT_W-1:0]       result;
  logic                      valid_bit;
  logic                      static_bit;
  logic [CHECK_W-1:0]        check_flip;
  logic [3:0]                tag;

  logic                      read_waiting;
  logic [15:0]               wait_count;
  logic [15:0]               wait_last;
  logic                      read_granted_q;
  logic                      done_q;
  logic                      error_q;
  logic                      requesting;
  logic                      granted;
  logic                      expiring;
  logic                      read_data;
  logic                      aborted;
  logic [WAYS-1:0][INDEX_W-1:0] hash_now;

  logic                      command_enable;
  logic                      command_clk;
  logic                      wait_enable;
  logic                      wait_clk;
  logic                      read_enable;
  logic                      read_clk;
  logic                      hash_enable;
  logic                      hash_clk;

  // Command register
  assign command_enable = cmd_valid && !busy;

  fdb_clock_gate u_command_gate (
    .clk     (clk),
    .en      (command_enable),
    .test_en (test_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    op <= cmd_op;
    index <= cmd_index;
    key <= cmd_key;
    result <= cmd_result;
    valid_bit <= cmd_valid_bit;
    static_bit <= cmd_static_bit;
    check_flip <= cmd_check_flip;
    tag <= cmd_tag;
  end

  // Requests
  assign cpu_rd_req = busy && init_done && !done_q && op == OP_READ && !read_waiting && !read_granted_q;
  assign cpu_wr_req = busy && init_done && !done_q && op == OP_WRITE;
  assign cpu_rd_id = index;
  assign cpu_wr_id = index;
  assign cpu_wr_entry = {static_bit, valid_bit, result, key};
  assign cpu_wr_check_flip = check_flip;

  // The time-out is decided from flops, and a grant in the last cycle of the
  // wait still wins over it.
  always_ff @(posedge clk) begin
    wait_last <= (timeout_cycles < TIMEOUT_MIN ? TIMEOUT_MIN : timeout_cycles) - 1'b1;
  end

  assign requesting = cpu_rd_req || cpu_wr_req;
  assign granted = (cpu_rd_req && cpu_rd_gnt) || (cpu_wr_req && cpu_wr_gnt);
  assign expiring = requesting && wait_count >= wait_last;
  assign read_data = read_waiting && bg_rsp_valid && bg_rsp_requester == 2'(REQ_CPU);

  // Command state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      read_waiting <= 1'b0;
      read_granted_q <= 1'b0;
      done_q <= 1'b0;
      error_q <= 1'b0;
      cpu_timeout <= 1'b0;
    end else begin
      done_q <= 1'b0;
      error_q <= 1'b0;
      cpu_timeout <= 1'b0;
      read_granted_q <= cpu_rd_req && cpu_rd_gnt;
      if (done_q) begin
        busy <= 1'b0;
        read_waiting <= 1'b0;
      end else if (cmd_valid && !busy) begin
        busy <= 1'b1;
      end else if (busy && init_done) begin
        if (expiring && !granted) begin
          done_q <= 1'b1;
          error_q <= 1'b1;
          cpu_timeout <= 1'b1;
        end
        if (read_granted_q) begin
          read_waiting <= 1'b1;
        end
        if ((cpu_wr_req && cpu_wr_gnt) || read_data || op == OP_HASH) begin
          done_q <= 1'b1;
        end
      end
    end
  end

  // Wait counter
  // The gate opens for the whole command, and the counter still steps only
  // while a request is up.
  assign wait_enable = !rst_n || busy;

  fdb_clock_gate u_wait_gate (
    .clk     (clk),
    .en      (wait_enable),
    .test_en (test_en),
    .gclk    (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    if (!rst_n || done_q) begin
      wait_count <= '0;
    end else if (requesting) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // Read data and hash query results
  fdb_hash u_hash (
    .key   (key),
    .index (hash_now)
  );

  // The read data arrives on the bus of another unit, so the gate opens while
  // the read waits for it and the requester test stays inside.
  assign read_enable = !rst_n || read_waiting;

  fdb_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_enable),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      rd_key <= '0;
      rd_result <= '0;
      rd_valid_bit <= 1'b0;
      rd_static_bit <= 1'b0;
      rd_check <= '0;
      rd_corrected <= 1'b0;
      rd_uncorrectable <= 1'b0;
      rd_syndrome <= '0;
    end else if (busy && !done_q && read_data) begin
      rd_key <= bg_rsp_entry[E_KEY_LSB +: KEY_W];
      rd_result <= bg_rsp_entry[E_RESULT_LSB +: RESULT_W];
      rd_valid_bit <= bg_rsp_entry[E_VALID];
      rd_static_bit <= bg_rsp_entry[E_STATIC];
      rd_check <= bg_rsp_raw[CODE_W-1:ENTRY_W];
      rd_corrected <= bg_rsp_corrected;
      rd_uncorrectable <= bg_rsp_uncorrectable;
      rd_syndrome <= bg_rsp_syndrome;
    end
  end

  assign hash_enable = !rst_n || (busy && !done_q && init_done && op == OP_HASH);

  fdb_clock_gate u_hash_gate (
    .clk     (clk),
    .en      (hash_enable),
    .test_en (test_en),
    .gclk    (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    if (!rst_n) begin
      hash_index <= '0;
    end else begin
      hash_index <= hash_now;
    end
  end

  // Completion; in the first cycle of a core reset a running command ends
  // at once with an error, because its state is lost with the reset.
  assign aborted = !rst_n && !done_q && (busy || cmd_valid);
  assign cmd_busy = busy;
  assign done_valid = done_q || aborted;
  assign done_error = error_q || aborted;
  assign done_tag = (busy || done_q) ? tag : cmd_tag;

endmodule
