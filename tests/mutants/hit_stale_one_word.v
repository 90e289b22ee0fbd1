// Proof model of fakeregfile_128x64 that keeps only the word at address.
// A read of any other word, or a read without ren_in, returns free data.
// The address is a constant that the proof's top drives.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire [6:0]  address
);

  reg  [63:0] word;
  wire [63:0] other;

  always @(posedge rclk) begin
    if (ren_in && raddr_in == address) begin
      rdata_out <= word;
    end else begin
      rdata_out <= other;
    end
  end

  always @(posedge wclk) begin
    if (wen_in && waddr_in == address) begin
      word <= (word & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
