// Macro clock-pin access counters, bound into the memory wrappers from outside the design

// One macro clock pin: the cycles whose edge finds the pin's enable high
module macro_clock_count #(
  parameter string PIN = "clk"
) (
  input logic clk,
  input logic enable
);

  longint cycles = 0;
  longint active = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1)
      active <= active + 1;
  end

  final $display("ACCESS %m %s active %0d cycles %0d", PIN, active, cycles);

endmodule

// Accesses of a way's two banks by kind. The arbiter never puts two kinds
// on one bank in a cycle, and the table initialization writes every bank.
module bank_access_split (
  input logic       clk,
  input logic       init_active,
  input logic [1:0] lookup_bank,
  input logic [1:0] read_bank,
  input logic [1:0] write_bank
);

  longint lookup_reads [2] = '{0, 0};
  longint background_reads [2] = '{0, 0};
  longint writes [2] = '{0, 0};
  longint initialization [2] = '{0, 0};
  longint overlaps [2] = '{0, 0};

  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (init_active === 1'b1)
        initialization[bank] <= initialization[bank] + 1;
      else if (lookup_bank[bank] === 1'b1)
        lookup_reads[bank] <= lookup_reads[bank] + 1;
      else if (read_bank[bank] === 1'b1)
        background_reads[bank] <= background_reads[bank] + 1;
      else if (write_bank[bank] === 1'b1)
        writes[bank] <= writes[bank] + 1;
      if (init_active === 1'b0 && 32'(lookup_bank[bank]) + 32'(read_bank[bank]) + 32'(write_bank[bank]) > 1)
        overlaps[bank] <= overlaps[bank] + 1;
    end
  end

  final begin
    for (int bank = 0; bank < 2; bank++)
      $display("BANKSPLIT %m bank %0d lookup %0d background %0d write %0d init %0d overlap %0d", bank,
               lookup_reads[bank], background_reads[bank], writes[bank], initialization[bank], overlaps[bank]);
  end

endmodule

bind fdb_bank_ram macro_clock_count #(.PIN("clk")) u_clock_count (.clk(clk), .enable(ce));

bind fdb_queue_ram macro_clock_count #(.PIN("rclk")) u_read_count (.clk(clk), .enable(ren));
bind fdb_queue_ram macro_clock_count #(.PIN("wclk")) u_write_count (.clk(clk), .enable(wen));

bind fdb_hit_stale_ram macro_clock_count #(.PIN("rclk")) u_read_count (.clk(clk), .enable(ren));
bind fdb_hit_stale_ram macro_clock_count #(.PIN("wclk")) u_write_count (.clk(clk), .enable(wen));

bind fdb_way bank_access_split u_access_split (
  .clk         (clk),
  .init_active (init_active),
  .lookup_bank (lookup_bank),
  .read_bank   (read_bank),
  .write_bank  (write_bank)
);
