// AXI4-Lite slave on clk that moves only on aclken edges, with one write and
// one read outstanding. A write is passed to fdb_regs in the cycle after its
// address and data are both held, and a read samples fdb_regs in the cycle
// after its address is taken. The B response of a TBL_CMD write waits for the
// command's completion, matched by tag, or ends with SLVERR on a core reset.
module fdb_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        axi_rst_n,
  input  logic        rst_edge_n,
  input  logic        axi_rst_edge_n,
  input  logic        aclken,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // register access
  output logic        reg_wr_valid,
  output logic [15:0] reg_wr_addr,
  output logic [31:0] reg_wr_data,
  output logic [3:0]  reg_wr_strb,
  output logic [3:0]  reg_wr_tag,
  input  logic        reg_wr_command,
  output logic [15:0] reg_rd_addr,
  input  logic [31:0] reg_rd_data,

  // table command completion
  input  logic        done_valid,
  input  logic [3:0]  done_tag,
  input  logic        done_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        aw_held_q;
  logic [15:0] aw_addr_q;
  logic        w_held_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        write_issued_q;
  logic        command_wait_q;
  logic [3:0]  wait_tag_q;
  logic [3:0]  command_tag_q;
  logic        write_done_q;
  logic        write_error_q;
  logic        ar_held_q;
  logic [15:0] ar_addr_q;
  logic        read_captured_q;
  logic [31:0] read_data_q;

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        bresp_error_q;
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;

  logic aw_take;
  logic w_take;
  logic b_take;
  logic ar_take;
  logic r_take;
  logic write_issue;
  logic command_match;
  logic command_end;

  logic tag_enable;
  logic tag_clk;
  logic read_enable;
  logic read_clk;
  logic rdata_enable;
  logic rdata_clk;
  logic port_open;

  // Port gate
  // The synchronized resets reach the port registers one AXI period late
  // when they fall in a cycle with aclken low, after the core has entered
  // the reset. The AXI edge copies of the resets fall at the AXI edge before
  // the reset enters, or with it. While either is low the ready and valid
  // outputs are held low, and the registers behind them keep their state.
  assign port_open = rst_edge_n & axi_rst_edge_n;

  // Handshakes, on aclken edges only
  assign aw_take = aclken & axi_awready & axi_awvalid;
  assign w_take = aclken & axi_wready & axi_wvalid;
  assign b_take = aclken & axi_bvalid & axi_bready;
  assign ar_take = aclken & axi_arready & axi_arvalid;
  assign r_take = aclken & axi_rvalid & axi_rready;

  // Register write
  // The write goes out even in a cycle in which a reset is already active, so
  // that a write whose address and data were both taken always lands.
  assign write_issue = aw_held_q & w_held_q & ~write_issued_q;
  assign reg_wr_valid = write_issue;
  assign reg_wr_addr = aw_addr_q;
  assign reg_wr_data = w_data_q;
  assign reg_wr_strb = w_strb_q;
  assign reg_wr_tag = command_tag_q;

  // Command completion
  assign command_match = done_valid & (done_tag == wait_tag_q);
  assign command_end = command_wait_q & (command_match | ~rst_n);

  // Register read
  assign reg_rd_addr = ar_addr_q;

  // Write channel state
  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      write_issued_q <= 1'b0;
      command_wait_q <= 1'b0;
      write_done_q <= 1'b0;
      write_error_q <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_held_q <= 1'b1;
        aw_addr_q <= axi_awaddr;
      end

      if (w_take) begin
        w_held_q <= 1'b1;
        w_data_q <= axi_wdata;
        w_strb_q <= axi_wstrb;
      end

      // A command passed on during a core reset is lost in the core, so we
      // end it here with SLVERR.
      if (write_issue) begin
        write_issued_q <= 1'b1;
        if (reg_wr_command && rst_n) begin
          command_wait_q <= 1'b1;
        end else begin
          write_done_q <= 1'b1;
          write_error_q <= reg_wr_command;
        end
      end

      if (command_end) begin
        command_wait_q <= 1'b0;
        write_done_q <= 1'b1;
        write_error_q <= ~rst_n | done_error;
      end

      if (b_take) begin
        aw_held_q <= 1'b0;
        w_held_q <= 1'b0;
        write_issued_q <= 1'b0;
        write_done_q <= 1'b0;
      end
    end
  end

  // Command tag
  // Kept through an AXI reset, so that a command started after it never
  // shares its tag with the one still running in the core.
  assign tag_enable = !rst_n || write_issue;

  fdb_clock_gate u_tag_gate (
    .clk     (clk),
    .en      (tag_enable),
    .test_en (test_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (!rst_n)
      command_tag_q <= '0;
    else if (reg_wr_command)
      command_tag_q <= command_tag_q + 4'd1;
  end

  always_ff @(posedge tag_clk) begin
    if (axi_rst_n && write_issue)
      wait_tag_q <= command_tag_q;
  end

  // Read channel state
  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      ar_held_q <= 1'b0;
      read_captured_q <= 1'b0;
    end else begin
      if (ar_take) begin
        ar_held_q <= 1'b1;
        ar_addr_q <= axi_araddr;
      end

      if (ar_held_q && !read_captured_q) begin
        read_captured_q <= 1'b1;
      end

      if (r_take) begin
        ar_held_q <= 1'b0;
        read_captured_q <= 1'b0;
      end
    end
  end

  // Read capture
  assign read_enable = axi_rst_n && ar_held_q && !read_captured_q;

  fdb_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_enable),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= reg_rd_data;
  end

  // Port registers
  // They change on aclken edges only, resets included, and stay low while
  // either reset is active. A response held back by a core reset is shown
  // again once it ends.
  always_ff @(posedge clk) begin
    if (aclken) begin
      if (!axi_rst_n || !rst_n) begin
        awready_q <= 1'b0;
        wready_q <= 1'b0;
        bvalid_q <= 1'b0;
        bresp_error_q <= 1'b0;
        arready_q <= 1'b0;
        rvalid_q <= 1'b0;
      end else begin
        awready_q <= ~((aw_held_q | aw_take) & ~b_take);
        wready_q <= ~((w_held_q | w_take) & ~b_take);
        bvalid_q <= write_done_q & ~b_take;
        bresp_error_q <= write_error_q;
        arready_q <= ~((ar_held_q | ar_take) & ~r_take);
        rvalid_q <= read_captured_q & ~r_take;
      end
    end
  end

  // Read data port
  // aclken is a port, so the gate opens on the registered part of the load
  // condition and the aclken test stays inside.
  assign rdata_enable = !axi_rst_n || !rst_n || read_captured_q;

  fdb_clock_gate u_rdata_gate (
    .clk     (clk),
    .en      (rdata_enable),
    .test_en (test_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (aclken) begin
      if (!axi_rst_n || !rst_n)
        rdata_q <= '0;
      else
        rdata_q <= read_data_q;
    end
  end

  assign axi_awready = awready_q & port_open;
  assign axi_wready = wready_q & port_open;
  assign axi_bvalid = bvalid_q & port_open;
  assign axi_bresp = bresp_error_q ? RESP_SLVERR : RESP_OKAY;
  assign axi_arready = arready_q & port_open;
  assign axi_rvalid = rvalid_q & port_open;
  assign axi_rdata = rdata_q;
  assign axi_rresp = RESP_OKAY;

endmodule
