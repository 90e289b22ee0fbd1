// Hit and stale memory: one 128x64 register file with a bit write mask
module fdb_hit_stale_ram
  import fdb_pkg::*;
(
  input  logic             clk,
  input  logic             test_en,
  input  logic             ren,
  input  logic [HS_AW-1:0] raddr,
  output logic [HS_W-1:0]  rdata,
  input  logic             wen,
  input  logic [HS_AW-1:0] waddr,
  input  logic [HS_W-1:0]  wdata,
  input  logic [HS_W-1:0]  wmask
);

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

  fakeregfile_128x64 u_macro (
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
