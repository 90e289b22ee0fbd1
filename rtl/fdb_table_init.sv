// Zeroes every table word after the core reset, one word a cycle in all banks
module fdb_table_init
  import fdb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  output logic               init_active,
  output logic [WORD_AW-1:0] init_word,
  output logic               init_done
);

  logic init_enable;
  logic init_clk;

  // Counter gate, shut once the initialization has ended
  assign init_enable = !rst_n || init_active;

  fdb_clock_gate u_init_gate (
    .clk     (clk),
    .en      (init_enable),
    .test_en (test_en),
    .gclk    (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_word <= '0;
      init_done <= 1'b0;
    end else begin
      init_word <= init_word + 1'b1;
      if (init_word == '1) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

endmodule
