// Learn queue memory: two 32x46 register files side by side
module fdb_queue_ram
  import fdb_pkg::*;
(
  input  logic                clk,
  input  logic                test_en,
  input  logic                ren,
  input  logic [QUEUE_AW-1:0] raddr,
  output logic [QUEUE_W-1:0]  rdata,
  input  logic                wen,
  input  logic [QUEUE_AW-1:0] waddr,
  input  logic [QUEUE_W-1:0]  wdata
);

  localparam int HALF_W = QUEUE_W / 2;

  logic rclk;
  logic wclk;

  // Each port's clock runs only in cycles with an access on that port, and in
  // shift, where test_en opens the gates. The macro's views give each clock
  // edge the same energy whatever the enables are, so only a stopped clock
  // saves its power.
  fdb_clock_gate u_read_gate (
    .clk     (clk),
    .en      (ren),
    .test_en (test_en),
    .gclk    (rclk)
  );

  fdb_clock_gate u_write_gate (
    .clk     (clk),
    .en      (wen),
    .test_en (test_en),
    .gclk    (wclk)
  );

  fakeregfile_32x46 u_macro_lo (
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata[HALF_W-1:0]),
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata[HALF_W-1:0]),
    .wmask_in  ({HALF_W{1'b1}})
  );

  fakeregfile_32x46 u_macro_hi (
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata[QUEUE_W-1:HALF_W]),
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata[QUEUE_W-1:HALF_W]),
    .wmask_in  ({HALF_W{1'b1}})
  );

endmodule
