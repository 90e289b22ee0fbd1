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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_word <= '0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_word <= init_word + 1'b1;
      if (init_word == '1) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

endmodule
