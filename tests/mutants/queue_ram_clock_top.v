// Clock for the miters of queue_ram_clock.sh
//
// The clock toggles at every step of the global clock, so each clk cycle
// takes two steps and the inputs may change at both.
module queue_ram_clock_top (
  input         rst_n,
  input         l6_learn_req,
  input  [63:0] l6_key,
  input  [23:0] l6_src_result,
  input  [7:0]  l6_free_mask,
  input         cam_l6_match,
  input         tw_q_valid,
  input  [1:0]  tw_q_requester,
  input  [89:0] tw_q_entry,
  input         head_pop,
  output        trigger
);

  // Starting high puts the rising edges on odd steps, where both copies of
  // the memory hold the same words, so the phase abstraction lines up.
  reg clk = 1'b1;

  always @($global_clock)
    clk <= !clk;

  miter u_miter (
    .in_clk            (clk),
    .in_rst_n          (rst_n),
    .in_l6_learn_req   (l6_learn_req),
    .in_l6_key         (l6_key),
    .in_l6_src_result  (l6_src_result),
    .in_l6_free_mask   (l6_free_mask),
    .in_cam_l6_match   (cam_l6_match),
    .in_tw_q_valid     (tw_q_valid),
    .in_tw_q_requester (tw_q_requester),
    .in_tw_q_entry     (tw_q_entry),
    .in_head_pop       (head_pop),
    .trigger           (trigger)
  );

endmodule

// The same for the macro pair alone, whose ports show the change
module queue_ram_clock_ram_top (
  input         ren,
  input  [4:0]  raddr,
  input         wen,
  input  [4:0]  waddr,
  input  [91:0] wdata,
  output        trigger
);

  reg clk = 1'b1;

  always @($global_clock)
    clk <= !clk;

  miter u_miter (
    .in_clk   (clk),
    .in_ren   (ren),
    .in_raddr (raddr),
    .in_wen   (wen),
    .in_waddr (waddr),
    .in_wdata (wdata),
    .trigger  (trigger)
  );

endmodule
