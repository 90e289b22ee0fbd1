// Observer on the flattened hearne_fdb for hit_stale_lost_reset.sh
//
// We follow one word of the hit-and-stale memory, at an address chosen in
// the first cycle, and keep beside the design the lost-hit flag that the
// changed gate would leave in it. With KEEP_RESET the copy has the core
// reset term of the gate, as the RTL does. With COMPARE, active is high when
// the copy and the RTL's flag part. Otherwise it is high in a data cycle of
// the word in which the changed design would see another held flag and the
// difference would reach a slot of the read word, or when one of the lemmas
// below fails. The lemmas are proved with the property, not assumed. Without
// INIT_TERM the lemma on the stored word leaves out the initialization, which
// must fail.
module hit_stale_lost_reset_watch #(
  parameter KEEP_RESET = 0,
  parameter COMPARE = 0,
  parameter INIT_TERM = 1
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
  wire          hold_phase2;
  wire [63:0]   read_word;
  wire          init_active;
  wire [7:0]    init_word;
  wire          port_valid;
  wire [6:0]    port_word;
  wire [63:0]   port_data;
  wire [63:0]   port_mask;
  wire [7:0]    place_live;
  wire [95:0]   place_id;
  wire [15:0]   place_bits;
  wire [31:0]   early_held_touch;
  wire [63:0]   early_held_bits;
  wire [63:0]   stored_word;
  wire [63:0]   read_data;
  wire          sweep_restore;
  wire [11:0]   sweep_restore_id;
  wire          word_active;
  wire          word_loaded;
  wire          word_changed;
  wire [11:0]   request_id;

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
    .clk                                  (clk),
    .scan_en                              (1'b0),
    .\u_hit_stale.u_ram.u_macro.address   (address),
    .\u_hit_stale.rst_n                   (rst_n),
    .\u_hit_stale.hit_b_valid             (hit_b_valid),
    .\u_hit_stale.hit_b_id                (hit_b_id),
    .\u_hit_stale.hit_dropped             (hit_dropped),
    .\u_hit_stale.sweep_read              (sweep_read),
    .\u_hit_stale.sweep_word              (sweep_word),
    .\u_hit_stale.lost_hit_word           (lost_hit_word),
    .\u_hit_stale.held_lost_hit           (held_lost_hit),
    .\u_hit_stale.held_word               (held_word),
    .\u_hit_stale.hold_phase1             (hold_phase1),
    .\u_hit_stale.hold_phase2             (hold_phase2),
    .\u_hit_stale.read_word               (read_word),
    .\u_table_init.init_active            (init_active),
    .\u_table_init.init_word              (init_word),
    .\u_hit_stale.port_valid              (port_valid),
    .\u_hit_stale.port_word               (port_word),
    .\u_hit_stale.port_data               (port_data),
    .\u_hit_stale.port_mask               (port_mask),
    .\u_hit_stale.place_live              (place_live),
    .\u_hit_stale.place_id[0]             (place_id),
    .\u_hit_stale.place_bits[0]           (place_bits),
    .\u_hit_stale.early_held_touch        (early_held_touch),
    .\u_hit_stale.early_held_bits         (early_held_bits),
    .\u_hit_stale.u_ram.u_macro.word      (stored_word),
    .\u_hit_stale.u_ram.u_macro.rdata_out (read_data),
    .\u_hit_stale.sweep_restore           (sweep_restore),
    .\u_hit_stale.sweep_restore_id        (sweep_restore_id),
    .\u_sweeper.word_active               (word_active),
    .\u_sweeper.word_loaded               (word_loaded),
    .\u_sweeper.word_changed              (word_changed),
    .\u_sweeper.request_id                (request_id)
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

  // Stale slot under a mask
  function stale;
    input [63:0] bits;
    input [63:0] mask;
    integer slot;
    begin
      stale = 1'b0;
      for (slot = 0; slot < 32; slot = slot + 1)
        if (mask[2*slot] && bits[2*slot +: 2] == BITS_STALE)
          stale = 1'b1;
    end
  endfunction

  // A held flag turns stale slots into hit ones
  wire stale_slot = stale(read_word, {64{1'b1}});

  wire parted = followed_flag != lost_hit_word[address] || copy_held != held_lost_hit;
  wire reaches = hold_phase1 && held_word == address && copy_held != held_lost_hit
              && (held_lost_hit || stale_slot);

  // Since the last core reset: the word has had a data cycle, and the
  // initialization has not yet chosen its write
  reg visited;
  reg uncleared;

  always @(posedge clk)
    if (!rst_n) begin
      visited <= 1'b0;
      uncleared <= 1'b1;
    end else begin
      if (hold_phase1 && held_word == address)
        visited <= 1'b1;
      if (init_active && !init_word[7] && init_word[6:0] == address)
        uncleared <= 1'b0;
    end

  // Sweeper steps
  wire [3:0] step = {sweep_read, hold_phase1, hold_phase2, word_loaded};
  wire held_steps = hold_phase1 || hold_phase2;
  wire sweep_broken = (step & (step - 4'd1)) != 4'd0
                   || (step != 4'd0 && !word_active)
                   || (sweep_read && !word_changed)
                   || (held_steps && held_word != sweep_word)
                   || ((held_steps || word_loaded) && request_id[11:5] != sweep_word)
                   || (sweep_restore && sweep_restore_id[11:5] != sweep_word)
                   || ((hold_phase2 || word_loaded || sweep_restore) && sweep_word == address && !visited);

  // Initialization ahead of the sweeper
  wire init_broken = (init_active && (sweep_read || held_steps))
                  || (uncleared && !(init_active && !init_word[7] && init_word[6:0] <= address));

  // No stale slot of the word before its data cycle
  reg place_stale;
  integer place;

  always @* begin
    place_stale = 1'b0;
    for (place = 0; place < 8; place = place + 1)
      if (place_live[place] && place_id[12*place+5 +: 7] == address
          && place_bits[2*place +: 2] == BITS_STALE)
        place_stale = 1'b1;
  end

  wire port_here = port_valid && port_word == address;
  wire [63:0] written_word = port_here ? (stored_word & ~port_mask) | (port_data & port_mask)
                                       : stored_word;

  // Data cycle word before the folds, as the read cycle left it
  wire [63:0] early_held_mask;

  genvar pair;
  generate
    for (pair = 0; pair < 32; pair = pair + 1) begin : g_pair
      assign early_held_mask[2*pair +: 2] = {2{early_held_touch[pair]}};
    end
  endgenerate

  wire [63:0] early_word = (early_held_bits & early_held_mask) | (read_data & ~early_held_mask);

  // Port masks come in slot pairs
  reg mask_split;
  integer pair_index;

  always @* begin
    mask_split = 1'b0;
    for (pair_index = 0; pair_index < 32; pair_index = pair_index + 1)
      if (port_mask[2*pair_index] != port_mask[2*pair_index+1])
        mask_split = 1'b1;
  end

  wire clean_broken = (port_valid && mask_split)
                   || (!visited && place_stale)
                   || (!visited && port_here && stale(port_data, port_mask))
                   || (!visited && (!uncleared || !INIT_TERM) && stale(written_word, {64{1'b1}}))
                   || (!visited && hold_phase1 && held_word == address
                       && stale(early_word, {64{1'b1}}));

  // The flags part only from a core reset to the word's read
  wire flag_broken = (followed_flag != lost_hit_word[address]
                      && (lost_hit_word[address] || visited || (hold_phase1 && held_word == address)))
                  || (copy_held != held_lost_hit
                      && (held_lost_hit || held_word != address || (hold_phase1 && visited)));

  assign active = COMPARE ? parted
                : reaches || sweep_broken || init_broken || clean_broken || flag_broken;

endmodule
