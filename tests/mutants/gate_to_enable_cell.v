// Flops behind one kit clock gate, and the clock for their two models
module gate_to_enable_cell (
  input            clk,
  input            rst_n,
  input            en,
  input            test_en,
  input      [3:0] d,
  output reg [3:0] q,
  output reg       r
);

  wire gclk;

  fdb_clock_gate u_gate (
    .clk     (clk),
    .en      (en),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always @(posedge gclk)
    if (!rst_n)
      q <= 4'd0;
    else
      q <= d;

  always @(posedge clk)
    r <= q[0] ^ en;

endmodule

// The clock toggles at every step, and the inputs may change at every step,
// in either phase of the clock.
module gate_to_enable_top (
  input        rst_n,
  input        en,
  input        test_en,
  input  [3:0] d,
  output       trigger
);

  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  miter u_miter (
    .in_clk     (clk),
    .in_rst_n   (rst_n),
    .in_en      (en),
    .in_test_en (test_en),
    .in_d       (d),
    .trigger    (trigger)
  );

endmodule
