// Observer on the flattened hearne_fdb for hit_stale_lost_reset.sh
//
// We follow one word of the hit-and-stale memory, at an address chosen in
// the first cycle, and keep beside the design the lost-hit flag that the
// changed gate would leave in it. With KEEP_RESET the copy has the core
// reset term of the gate, as the RTL does. With COMPARE, active is high when
// the copy and the RTL's flag part. Otherwise it is high in a data cycle of
// the word in which the changed design would see another held flag and the
// difference would reach a slot of the read word.
module hit_stale_lost_reset_watch #(
  parameter KEEP_RESET = 0,
  parameter COMPARE = 0
) (
  input        clk,
  input  [6:0] pick,
  output       active
);

  localparam [1:0] QUARTER = 2'd1;
  localparam [1:0] BITS_STALE = 2'b10;

  wire          rst_n;
  wire          hit_b_valid;
  wire [11:0]   hit_b_id;
  wire          hit_dropped;
  wire          sweep_read;
  wire [6:0]    sweep_word;
  wire [127:0]  lost_hit_word;
  wire          held_lost_hit;
  wire [6:0]    held_word;
  wire          hold_phase1;
  wire [63:0]   read_word;

  // Followed word
  reg        chosen;
  reg  [6:0] tracked;
  wire [6:0] address = chosen ? tracked : pick;

  always @(posedge clk)
    if (!chosen) begin
      chosen <= 1'b1;
      tracked <= pick;
    end

  hearne_fdb u_design (
    .clk                                (clk),
    .scan_en                            (1'b0),
    .\u_hit_stale.u_ram.u_macro.address (address),
    .\u_hit_stale.rst_n                 (rst_n),
    .\u_hit_stale.hit_b_valid           (hit_b_valid),
    .\u_hit_stale.hit_b_id              (hit_b_id),
    .\u_hit_stale.hit_dropped           (hit_dropped),
    .\u_hit_stale.sweep_read            (sweep_read),
    .\u_hit_stale.sweep_word            (sweep_word),
    .\u_hit_stale.lost_hit_word         (lost_hit_word),
    .\u_hit_stale.held_lost_hit         (held_lost_hit),
    .\u_hit_stale.held_word             (held_word),
    .\u_hit_stale.hold_phase1           (hold_phase1),
    .\u_hit_stale.read_word             (read_word)
  );

  // Copy of the flag and of its held value
  wire quarter_open = (KEEP_RESET && !rst_n)
                   || (hit_b_valid && hit_b_id[11:10] == QUARTER)
                   || (sweep_read && sweep_word[6:5] == QUARTER);
  reg  copy_flag;
  reg  copy_held;
  wire followed_flag = address[6:5] == QUARTER ? copy_flag : lost_hit_word[address];

  always @(posedge clk)
    if (quarter_open) begin
      if (!rst_n)
        copy_flag <= 1'b0;
      else if (hit_dropped && hit_b_id[11:5] == address)
        copy_flag <= 1'b1;
      else if (sweep_read && sweep_word == address)
        copy_flag <= 1'b0;
    end

  always @(posedge clk)
    if (sweep_read)
      copy_held <= sweep_word == address ? followed_flag : lost_hit_word[sweep_word];

  // A held flag turns stale slots into hit ones
  reg stale_slot;
  integer slot;

  always @* begin
    stale_slot = 1'b0;
    for (slot = 0; slot < 32; slot = slot + 1)
      if (read_word[2*slot +: 2] == BITS_STALE)
        stale_slot = 1'b1;
  end

  wire parted = followed_flag != lost_hit_word[address] || copy_held != held_lost_hit;
  wire reaches = hold_phase1 && held_word == address && copy_held != held_lost_hit
              && (held_lost_hit || stale_slot);

  assign active = COMPARE ? parted : reaches;

endmodule
