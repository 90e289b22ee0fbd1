// Two-flop synchronizer whose second stage loads only with load high,
// bypassed in test mode
module fdb_edge_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  input  logic load,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_in_n;
    if (load) begin
      stage2_q <= stage1_q;
    end
  end

  assign rst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule
