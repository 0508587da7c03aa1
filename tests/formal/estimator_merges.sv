// anchor[8:0] and dfl_track[14:11] of the estimator in every state reachable from reset

// Synthesis merges anchor[8:0] into one flop, and dfl_track[14:11] into another, which is sound only from
// reset. The sign-off rtl check also compares from free start states and random runs, where those bits can
// differ. This proof shows that every reachable state keeps anchor[8:0] at zero and dfl_track[14:11] equal.
module estimator_merges_check (
  input logic [9:0]   anchor_low,
  input logic [15:11] track_high
);

  // WIDE_ANCHOR and WIDE_TRACK each add one bit that does change, and the check must then fail
  always_comb begin
`ifdef WIDE_ANCHOR
    assert (anchor_low == '0);
`else
    assert (anchor_low[8:0] == '0);
`endif
`ifdef WIDE_TRACK
    assert (&track_high | ~|track_high);
`else
    assert (&track_high[14:11] | ~|track_high[14:11]);
`endif
  end

endmodule

bind bsf_estimator estimator_merges_check u_merges (
  .anchor_low(anchor[9:0]),
  .track_high(dfl_track[15:11])
);

// Every input of the estimator is free in every cycle
module estimator_merges_env
  import bsf_pkg::*;
(
  input logic        clk_q,
  input logic        reset_n,
  input config_q_t   config_q,
  input logic        stripe_open,
  input logic        frame_toggle,
  input logic [31:0] stg_pos,
  input logic        stg_valid
);

  logic started = 1'b0;

  // Start from reset
  always_ff @(posedge clk_q) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  bsf_estimator u_estimator (
    .clk_q       (clk_q),
    .reset_n     (reset_n),
    .config_q    (config_q),
    .stripe_open (stripe_open),
    .frame_toggle(frame_toggle),
    .config_apply(),
    .stg_pos     (stg_pos),
    .stg_valid   (stg_valid),
    .stage_error (),
    .dfl_track   (),
    .dfl_valid   ()
  );

endmodule
