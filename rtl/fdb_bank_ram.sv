// Wrapper of one table bank macro
module fdb_bank_ram
  import fdb_pkg::*;
(
  input  logic               clk,
  input  logic               test_en,
  input  logic               ce,
  input  logic               we,
  input  logic [WORD_AW-1:0] addr,
  input  logic [RAM_W-1:0]   wdata,
  output logic [RAM_W-1:0]   rdata
);

  logic gclk;

  // The bank's clock runs only in cycles with an access, and in shift, where
  // test_en opens the gate. The macro's views give each clock edge the same
  // energy whatever ce_in is, so only a stopped clock saves its power.
  fdb_clock_gate u_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (test_en),
    .gclk    (gclk)
  );

  fakeram_256x128 u_macro (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
