// Hit-and-stale unit: owner of the hit and stale memory
//
// A table hit reads its word and sets hit and clears stale only when hit is
// clear, and a table write sets its slot's bits to hit for a valid entry or
// clears them for an invalid one. These bit writes wait in eight places for
// the one write port, which writes all places of a word at once through a
// port register one cycle later. The sweeper's word is held from its read to
// its write-back two cycles later, and bit writes to it are merged into the
// held copy, before or after the sweep by the time of their event.
module fdb_hit_stale
  import fdb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,

  // Table initialization
  input  logic                 init_active,
  input  logic [WORD_AW-1:0]   init_word,

  // Hits from L6
  input  logic                 hit_update,
  input  logic [ID_W-1:0]      hit_update_id,

  // Table writes, one cycle after the grant
  input  logic                 tw_q_valid,
  input  logic [ID_W-1:0]      tw_q_id,
  input  logic [ENTRY_W-1:0]   tw_q_entry,

  // Sweeper
  input  logic                 sweep_read,
  input  logic [HS_AW-1:0]     sweep_word,
  output logic                 sweep_rsp_valid,
  output logic [HS_W/2-1:0]    sweep_candidates,
  output logic [HS_W/2-1:0]    sweep_touched,
  input  logic                 sweep_restore,
  input  logic [ID_W-1:0]      sweep_restore_id
);

  // Two bits per slot, {stale, hit}
  localparam logic [1:0] BITS_HIT   = 2'b01;
  localparam logic [1:0] BITS_STALE = 2'b10;
  localparam logic [1:0] BITS_CLEAR = 2'b00;

  localparam int SLOTS = HS_W / 2;
  localparam int SLOT_AW = ID_W - HS_AW;
  localparam int PLACES = 8;
  localparam int PLACE_AW = 3;

  logic                 hit_a_valid;
  logic [ID_W-1:0]      hit_a_id;
  logic                 hit_b_valid;
  logic [ID_W-1:0]      hit_b_id;
  logic                 hit_b_checked;
  logic                 hit_b_stale_read;
  logic [SLOTS-1:0]     hit_b_slot;
  logic [SLOTS-1:0]     hit_bits_read;

  logic                 hold_phase1;
  logic                 hold_phase2;
  logic [HS_AW-1:0]     held_word;
  logic                 hold_later;
  logic [HS_W-1:0]      held_raw;
  logic [HS_W-1:0]      read_word;
  logic [SLOTS-1:0]     early_touch;
  logic [SLOTS-1:0]     late_touch;
  logic [HS_W-1:0]      early_bits;
  logic [HS_W-1:0]      late_bits;
  logic [SLOTS-1:0]     early_held_touch;
  logic [SLOTS-1:0]     late_held_touch;
  logic [HS_W-1:0]      early_held_bits;
  logic [HS_W-1:0]      late_held_bits;
  logic [SLOTS-1:0]     pending_touch;

  logic [PLACES-1:0]    place_live;
  logic [ID_W-1:0]      place_id [PLACES];
  logic [1:0]           place_bits [PLACES];
  logic [PLACE_AW-1:0]  write_pointer;
  logic                 choice_valid;
  logic [HS_AW-1:0]     choice_word;
  logic                 choice_blocked;
  logic [PLACES-1:0]    on_choice_word;
  logic [PLACES-1:0]    on_held_word;
  logic [PLACES-1:0]    candidates;
  logic [PLACES-1:0]    rotated;
  logic [PLACES-1:0]    choice_onehot;
  logic [PLACE_AW-1:0]  next_choice_place;
  logic [HS_AW-1:0]     next_choice_word;
  logic                 buffer_write;
  logic [PLACES-1:0]    written;
  logic [PLACES-1:0]    folded;
  logic [PLACES-1:0]    freed;
  logic [PLACES-1:0]    refreshed;
  logic [PLACES-1:0]    hit_match;
  logic [PLACES-1:0]    tw_match;
  logic [PLACES-1:0]    restore_match;
  logic [PLACE_AW:0]    free_count;
  logic [PLACE_AW-1:0]  free_place [3];

  logic                 tw_held;
  logic [1:0]           tw_bits;
  logic                 hit_needed;
  logic                 hit_held;
  logic                 hit_store;
  logic                 tw_store;
  logic                 restore_store;
  logic                 hit_new;
  logic                 tw_new;
  logic                 restore_new;
  logic [PLACE_AW-1:0]  hit_place;
  logic [PLACE_AW-1:0]  tw_place;
  logic [PLACE_AW-1:0]  restore_place;
  logic                 init_write;
  logic                 writeback;
  logic                 hit_dropped;
  // Each flag is written from its own block, on the clock of its quarter
  /* verilator lint_off MULTIDRIVEN */
  logic [HS_WORDS-1:0]  lost_hit_word;
  /* verilator lint_on MULTIDRIVEN */
  logic                 held_lost_hit;

  logic [HS_W-1:0]      gather_data;
  logic [HS_W-1:0]      gather_mask;
  logic                 next_wen;
  logic [HS_AW-1:0]     next_waddr;
  logic [HS_W-1:0]      next_wdata;
  logic [HS_W-1:0]      next_wmask;
  logic                 port_valid;
  logic [HS_AW-1:0]     port_word;
  logic [HS_W-1:0]      port_data;
  logic [HS_W-1:0]      port_mask;
  logic                 port_on_sweep_word;

  logic                 ram_ren;
  logic [HS_AW-1:0]     ram_raddr;
  logic [HS_W-1:0]      ram_rdata;

  logic                 read_enable;
  logic                 read_clk;
  logic                 data_enable;
  logic                 data_clk;
  logic                 place_enable;
  logic                 place_clk;
  logic [3:0]           lost_enable;
  logic [3:0]           lost_clk;
  logic                 port_enable;
  logic                 port_clk;

  fdb_hit_stale_ram u_ram (
    .clk     (clk),
    .test_en (test_en),
    .ren     (ram_ren),
    .raddr   (ram_raddr),
    .rdata   (ram_rdata),
    .wen     (port_valid),
    .waddr   (port_word),
    .wdata   (port_data),
    .wmask   (port_mask)
  );

  // Held word window: read cycle, data cycle, write-back cycle
  assign hold_later = hold_phase1 || hold_phase2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_phase1 <= 1'b0;
      hold_phase2 <= 1'b0;
    end else begin
      hold_phase1 <= sweep_read;
      hold_phase2 <= hold_phase1;
    end
  end

  // Registers loaded in the read cycle and in the data cycle
  assign read_enable = sweep_read;
  assign data_enable = hold_phase1;

  fdb_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_enable),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  fdb_clock_gate u_data_gate (
    .clk     (clk),
    .en      (data_enable),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge read_clk) begin
    held_word <= sweep_word;
  end

  // Hit pipeline: A reads the word, B decides
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_a_valid <= 1'b0;
      hit_b_valid <= 1'b0;
    end else begin
      hit_a_valid <= hit_update;
      hit_b_valid <= hit_a_valid;
    end
  end

  always_ff @(posedge clk) begin
    hit_a_id <= hit_update_id;
    hit_b_id <= hit_a_id;
    hit_b_checked <= !sweep_read;
    hit_b_stale_read <= (port_valid && port_word == hit_a_id[ID_W-1:SLOT_AW])
                     || (next_wen && next_waddr == hit_a_id[ID_W-1:SLOT_AW]);
    hit_b_slot <= SLOTS'(1) << hit_a_id[SLOT_AW-1:0];
  end

  // The slot is decoded a cycle early, so that the macro's late read data
  // only passes an AND-OR on its way to the place flops.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      hit_bits_read[slot] = ram_rdata[2*slot];
    end
  end

  // The check read is lost to a sweeper read in the same cycle, and its data
  // is old when the port register holds or takes a write of the same word;
  // the hit writes anyway.
  assign hit_needed = !hit_b_checked || hit_b_stale_read
                   || !(|(hit_bits_read & hit_b_slot));
  assign hit_held = (sweep_read && hit_b_id[ID_W-1:SLOT_AW] == sweep_word)
                 || (hold_later && hit_b_id[ID_W-1:SLOT_AW] == held_word);

  assign tw_held = (sweep_read && tw_q_id[ID_W-1:SLOT_AW] == sweep_word)
                || (hold_later && tw_q_id[ID_W-1:SLOT_AW] == held_word);
  assign tw_bits = tw_q_entry[E_VALID] ? BITS_HIT : BITS_CLEAR;

  // Pending bit writes: one place per slot, so that a later write to the slot
  // replaces the earlier one, and one port write takes every place of a word.
  // The held word is never written from here; its places are folded into it.
  assign init_write = init_active && !init_word[WORD_AW-1];
  assign writeback = hold_phase2;

  // Word compares straight from the place flops
  always_comb begin
    for (int place = 0; place < PLACES; place++) begin
      on_choice_word[place] = place_id[place][ID_W-1:SLOT_AW] == choice_word;
      on_held_word[place] = place_id[place][ID_W-1:SLOT_AW] == held_word;
    end
  end

  // The word to write is chosen one cycle ahead, so that the port data
  // follows only compares against flops. A chosen word that the sweeper
  // reads or holds now waits, and its places stay for the fold.
  assign choice_blocked = (sweep_read && choice_word == sweep_word)
                       || (hold_later && choice_word == held_word);
  assign buffer_write = choice_valid && |(place_live & on_choice_word) && !choice_blocked
                     && !init_write && !writeback;

  always_comb begin
    for (int place = 0; place < PLACES; place++) begin
      written[place] = buffer_write && place_live[place] && on_choice_word[place];
      folded[place] = hold_phase1 && place_live[place] && on_held_word[place];
      freed[place] = written[place] || folded[place];
      hit_match[place] = place_live[place] && place_id[place] == hit_b_id;
      tw_match[place] = place_live[place] && place_id[place] == tw_q_id;
      restore_match[place] = place_live[place] && place_id[place] == sweep_restore_id;
      refreshed[place] = (tw_store && tw_match[place]) || (restore_store && restore_match[place])
                      || (hit_store && hit_match[place]);
    end
  end

  // Next choice, rotating so that no place waits for ever: the first place
  // at or above the pointer, else the first one at all. Places of the word
  // chosen now are left out even when it waits, which costs that word one
  // cycle but keeps the write decision out of this path.
  assign candidates = place_live & ~({PLACES{choice_valid}} & on_choice_word);

  always_comb begin
    logic seen_rotated;
    logic seen_any;
    for (int place = 0; place < PLACES; place++) begin
      rotated[place] = candidates[place] && PLACE_AW'(place) >= write_pointer;
    end
    seen_rotated = 1'b0;
    seen_any = 1'b0;
    choice_onehot = '0;
    for (int place = 0; place < PLACES; place++) begin
      if (rotated[place] && !seen_rotated) begin
        choice_onehot[place] = 1'b1;
      end
      seen_rotated = seen_rotated || rotated[place];
    end
    if (!seen_rotated) begin
      for (int place = 0; place < PLACES; place++) begin
        if (candidates[place] && !seen_any) begin
          choice_onehot[place] = 1'b1;
        end
        seen_any = seen_any || candidates[place];
      end
    end
  end

  always_comb begin
    next_choice_place = '0;
    next_choice_word = '0;
    for (int place = 0; place < PLACES; place++) begin
      next_choice_place = next_choice_place | ({PLACE_AW{choice_onehot[place]}} & PLACE_AW'(place));
      next_choice_word = next_choice_word | ({HS_AW{choice_onehot[place]}} & place_id[place][ID_W-1:SLOT_AW]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      write_pointer <= '0;
    end else begin
      choice_valid <= |candidates;
      if (|candidates) begin
        write_pointer <= next_choice_place + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    choice_word <= next_choice_word;
  end

  // New places. A table write and a sweeper restore always find one, because
  // a hit takes a place only when three are free; a hit that finds fewer is
  // dropped and marks its word below. Two bit writes to one slot in one cycle
  // take one place, and the table write wins over the restore, which wins over
  // the hit.
  always_comb begin
    free_count = '0;
    free_place[0] = '0;
    free_place[1] = '0;
    free_place[2] = '0;
    for (int place = PLACES - 1; place >= 0; place--) begin
      if (!place_live[place]) begin
        free_place[2] = free_place[1];
        free_place[1] = free_place[0];
        free_place[0] = PLACE_AW'(place);
      end
    end
    for (int place = 0; place < PLACES; place++) begin
      free_count = free_count + (PLACE_AW+1)'(!place_live[place]);
    end
  end

  assign tw_store = tw_q_valid && !tw_held;
  assign restore_store = sweep_restore && !(tw_store && tw_q_id == sweep_restore_id);
  assign hit_store = hit_b_valid && hit_needed && !hit_held
                  && !(tw_store && tw_q_id == hit_b_id)
                  && !(restore_store && sweep_restore_id == hit_b_id);
  assign tw_new = tw_store && !(|tw_match);
  assign restore_new = restore_store && !(|restore_match);
  assign hit_new = hit_store && !(|hit_match) && free_count >= (PLACE_AW+1)'(3);
  assign tw_place = free_place[0];
  assign restore_place = free_place[2'(tw_new)];
  assign hit_place = free_place[2'(tw_new) + 2'(restore_new)];
  assign hit_dropped = hit_store && !(|hit_match) && !hit_new;

  // Words with a dropped hit
  // Hits on stale entries of different words at line rate, with table writes
  // among them, can outrun the one write port, so a hit may find no place. We
  // mark its word instead, and the sweeper's next visit takes every stale
  // entry of the word as hit. No entry is then deleted for a lost hit, and the
  // idle ones of that word age one pass late. A held word never drops a hit.
  //
  // The flags are gated in quarters of 32 words. A quarter opens for a hit in
  // the check stage or a sweeper read of one of its words, since hit_dropped
  // itself comes from the read data.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_lost_gate
    assign lost_enable[quarter] = !rst_n
                               || (hit_b_valid && hit_b_id[ID_W-1:ID_W-2] == 2'(quarter))
                               || (sweep_read && sweep_word[HS_AW-1:HS_AW-2] == 2'(quarter));

    fdb_clock_gate u_lost_gate (
      .clk     (clk),
      .en      (lost_enable[quarter]),
      .test_en (test_en),
      .gclk    (lost_clk[quarter])
    );
  end

  for (genvar word = 0; word < HS_WORDS; word++) begin : g_lost_word
    always_ff @(posedge lost_clk[word / (HS_WORDS/4)]) begin
      if (!rst_n) begin
        lost_hit_word[word] <= 1'b0;
      end else if (hit_dropped && hit_b_id[ID_W-1:SLOT_AW] == HS_AW'(word)) begin
        lost_hit_word[word] <= 1'b1;
      end else if (sweep_read && sweep_word == HS_AW'(word)) begin
        lost_hit_word[word] <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    held_lost_hit <= lost_hit_word[sweep_word];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_live <= '0;
    end else begin
      for (int place = 0; place < PLACES; place++) begin
        if ((tw_new && tw_place == PLACE_AW'(place))
            || (restore_new && restore_place == PLACE_AW'(place))
            || (hit_new && hit_place == PLACE_AW'(place))) begin
          place_live[place] <= 1'b1;
        end else if (freed[place] && !refreshed[place]) begin
          place_live[place] <= 1'b0;
        end
      end
    end
  end

  // Every store below needs a table write event, a restore or a hit in the
  // check stage, so the gate opens on those three flops.
  assign place_enable = tw_q_valid || sweep_restore || hit_b_valid;

  fdb_clock_gate u_place_gate (
    .clk     (clk),
    .en      (place_enable),
    .test_en (test_en),
    .gclk    (place_clk)
  );

  always_ff @(posedge place_clk) begin
    for (int place = 0; place < PLACES; place++) begin
      if ((tw_new && tw_place == PLACE_AW'(place)) || (tw_store && tw_match[place])) begin
        place_id[place] <= tw_q_id;
        place_bits[place] <= tw_bits;
      end else if ((restore_new && restore_place == PLACE_AW'(place))
                   || (restore_store && restore_match[place])) begin
        place_id[place] <= sweep_restore_id;
        place_bits[place] <= BITS_STALE;
      end else if ((hit_new && hit_place == PLACE_AW'(place)) || (hit_store && hit_match[place])) begin
        place_id[place] <= hit_b_id;
        place_bits[place] <= BITS_HIT;
      end
    end
  end

  // The port register writes at the end of the read cycle, so the read
  // returns the word without it. We merge it as the oldest early write.
  assign port_on_sweep_word = port_valid && sweep_read && port_word == sweep_word;

  // Bit writes to the held word are split by the time of their event: a hit
  // reported in L6 or a write granted before the read cycle counts as part
  // of the word that the sweeper read and is applied before the sweep; a
  // later one is applied after it and cancels the entry's delete. In the read
  // cycle every merge is early, in the data cycle the folded places and the
  // hit decision are early and the table write is late, and in the write-back
  // cycle all are late.
  //
  // Every slot is decoded on its own with a constant index. A part select
  // with a data-dependent base on the left-hand side comes out of Yosys as a
  // negative signed offset, which Verilator then reads as a base of zero.
  always_comb begin
    early_touch = '0;
    early_bits = '0;
    late_touch = '0;
    late_bits = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (port_on_sweep_word && port_mask[2*slot]) begin
        early_touch[slot] = 1'b1;
        early_bits[2*slot +: 2] = port_data[2*slot +: 2];
      end
      for (int place = 0; place < PLACES; place++) begin
        if (folded[place] && place_id[place][SLOT_AW-1:0] == SLOT_AW'(slot)) begin
          early_touch[slot] = 1'b1;
          early_bits[2*slot +: 2] = place_bits[place];
        end
      end
      if (hit_b_valid && hit_held && hit_b_id[SLOT_AW-1:0] == SLOT_AW'(slot)) begin
        if (hold_phase2) begin
          late_touch[slot] = 1'b1;
          late_bits[2*slot +: 2] = BITS_HIT;
        end else begin
          early_touch[slot] = 1'b1;
          early_bits[2*slot +: 2] = BITS_HIT;
        end
      end
      if (tw_q_valid && tw_held && tw_q_id[SLOT_AW-1:0] == SLOT_AW'(slot)) begin
        if (sweep_read) begin
          early_touch[slot] = 1'b1;
          early_bits[2*slot +: 2] = tw_bits;
        end else begin
          late_touch[slot] = 1'b1;
          late_bits[2*slot +: 2] = tw_bits;
        end
      end
    end
  end

  always_ff @(posedge read_clk) begin
    early_held_touch <= early_touch;
    early_held_bits <= early_bits;
  end

  always_ff @(posedge data_clk) begin
    late_held_touch <= late_touch;
    late_held_bits <= late_bits;
  end

  // The word as read, with the early bit writes applied
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (early_touch[slot]) begin
        read_word[2*slot +: 2] = early_bits[2*slot +: 2];
      end else if (early_held_touch[slot]) begin
        read_word[2*slot +: 2] = early_held_bits[2*slot +: 2];
      end else begin
        read_word[2*slot +: 2] = ram_rdata[2*slot +: 2];
      end
      if (held_lost_hit && read_word[2*slot +: 2] == BITS_STALE) begin
        read_word[2*slot +: 2] = BITS_HIT;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    held_raw <= read_word;
  end

  // A hit still in the check stage in the data cycle was reported in the
  // read cycle, so it is late as well.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      pending_touch[slot] = hit_a_valid && hit_a_id[ID_W-1:SLOT_AW] == held_word
                         && hit_a_id[SLOT_AW-1:0] == SLOT_AW'(slot);
    end
  end

  // Candidates: stale and not hit; touched: a late bit write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_rsp_valid <= 1'b0;
    end else begin
      sweep_rsp_valid <= hold_phase1;
    end
  end

  always_ff @(posedge data_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      sweep_candidates[slot] <= read_word[2*slot +: 2] == BITS_STALE;
    end
    sweep_touched <= late_touch | pending_touch;
  end

  // Read port: the sweeper first, then the hit check
  assign ram_ren = sweep_read || hit_a_valid;
  assign ram_raddr = sweep_read ? sweep_word : hit_a_id[ID_W-1:SLOT_AW];

  // A word holds at most one place per slot, so the gather is a plain AND-OR
  always_comb begin
    gather_data = '0;
    gather_mask = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int place = 0; place < PLACES; place++) begin
        if (place_id[place][SLOT_AW-1:0] == SLOT_AW'(slot)) begin
          gather_data[2*slot +: 2] = gather_data[2*slot +: 2] | ({2{written[place]}} & place_bits[place]);
          gather_mask[2*slot +: 2] = gather_mask[2*slot +: 2] | {2{written[place]}};
        end
      end
    end
  end

  // Write choice: initialization, write-back, then the pending bit writes. The
  // sweep turns hit into stale and clears stale; a candidate's bits are thus
  // cleared at once, and the sweeper restores stale when it skips one.
  always_comb begin
    next_wen = 1'b0;
    next_waddr = choice_word;
    next_wdata = '0;
    next_wmask = '0;
    if (init_write) begin
      next_wen = 1'b1;
      next_waddr = init_word[HS_AW-1:0];
      next_wmask = '1;
    end else if (writeback) begin
      next_wen = 1'b1;
      next_waddr = held_word;
      next_wmask = '1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (late_touch[slot]) begin
          next_wdata[2*slot +: 2] = late_bits[2*slot +: 2];
        end else if (late_held_touch[slot]) begin
          next_wdata[2*slot +: 2] = late_held_bits[2*slot +: 2];
        end else begin
          next_wdata[2*slot +: 2] = {held_raw[2*slot], 1'b0};
        end
      end
    end else if (buffer_write) begin
      next_wen = 1'b1;
      next_wdata = gather_data;
      next_wmask = gather_mask;
    end
  end

  // Port register. The macro's write pins sit on its far edge, so they are
  // driven from flops, and every write lands one cycle after its choice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= next_wen;
    end
  end

  // A buffer write needs choice_valid, so the gate opens on the three
  // registered sources of a write and next_wen stays inside.
  assign port_enable = init_active || hold_phase2 || choice_valid;

  fdb_clock_gate u_port_gate (
    .clk     (clk),
    .en      (port_enable),
    .test_en (test_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (next_wen) begin
      port_word <= next_waddr;
      port_data <= next_wdata;
      port_mask <= next_wmask;
    end
  end

endmodule
