// Observers on the flattened hearne_fdb for hit_stale_init.sh
//
// The cut points and the exposed hit-and-stale signals are ports of the
// design here, and every port left open is a free input.

// The mutated buffer write differs from the design's own exactly when this
// is high
module hit_stale_init_watch (
  output active
);

  wire       init_write;
  wire       choice_valid;
  wire [7:0] place_live;
  wire [7:0] on_choice_word;
  wire       choice_blocked;
  wire       writeback;

  hearne_fdb u_design (
    .\u_hit_stale.init_write     (init_write),
    .\u_hit_stale.choice_valid   (choice_valid),
    .\u_hit_stale.place_live     (place_live),
    .\u_hit_stale.on_choice_word (on_choice_word),
    .\u_hit_stale.choice_blocked (choice_blocked),
    .\u_hit_stale.writeback      (writeback)
  );

  assign active = init_write && choice_valid && |(place_live & on_choice_word) && !choice_blocked && !writeback;

endmodule

// Control: the buffer write itself, which must be reachable
module hit_stale_init_watch_control (
  output active
);

  wire       init_write;
  wire       choice_valid;
  wire [7:0] place_live;
  wire [7:0] on_choice_word;
  wire       choice_blocked;
  wire       writeback;

  hearne_fdb u_design (
    .\u_hit_stale.init_write     (init_write),
    .\u_hit_stale.choice_valid   (choice_valid),
    .\u_hit_stale.place_live     (place_live),
    .\u_hit_stale.on_choice_word (on_choice_word),
    .\u_hit_stale.choice_blocked (choice_blocked),
    .\u_hit_stale.writeback      (writeback)
  );

  assign active = choice_valid && |(place_live & on_choice_word) && !choice_blocked && !writeback;

endmodule
