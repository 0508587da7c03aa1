// Estimator of release r11 against the current one, output by output from reset

// Both take the same free inputs in every cycle, and every output must match in every cycle. The register
// pairs are asserted too, as the correspondence the proof rests on: the current estimator stores anchor
// without its nine low bits and the tracking word's rail bits 14 to 11 once.
module estimator_equivalence_env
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

  logic         r11_config_apply;
  stage_error_t r11_stage_error;
  logic [15:0]  r11_dfl_track;
  logic         r11_dfl_valid;

  logic         current_config_apply;
  stage_error_t current_stage_error;
  logic [15:0]  current_dfl_track;
  logic         current_dfl_valid;
  logic [15:0]  current_dfl_track_checked;

  // Start from reset
  always_ff @(posedge clk_q) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  bsf_estimator_r11 u_r11 (
    .clk_q       (clk_q),
    .reset_n     (reset_n),
    .config_q    (config_q),
    .stripe_open (stripe_open),
    .frame_toggle(frame_toggle),
    .config_apply(r11_config_apply),
    .stg_pos     (stg_pos),
    .stg_valid   (stg_valid),
    .stage_error (r11_stage_error),
    .dfl_track   (r11_dfl_track),
    .dfl_valid   (r11_dfl_valid)
  );

  bsf_estimator u_current (
    .clk_q       (clk_q),
    .reset_n     (reset_n),
    .config_q    (config_q),
    .stripe_open (stripe_open),
    .frame_toggle(frame_toggle),
    .config_apply(current_config_apply),
    .stg_pos     (stg_pos),
    .stg_valid   (stg_valid),
    .stage_error (current_stage_error),
    .dfl_track   (current_dfl_track),
    .dfl_valid   (current_dfl_valid)
  );

  // WRONG_PARTNER compares the tracking word's sign with the current rail bit, which differs while the word
  // saturates, and the check must then fail
`ifdef WRONG_PARTNER
  assign current_dfl_track_checked = {current_dfl_track[14], current_dfl_track[14:0]};
`else
  assign current_dfl_track_checked = current_dfl_track;
`endif

  // Outputs
  always_comb begin
    assert (r11_config_apply == current_config_apply);
    assert (r11_stage_error == current_stage_error);
    assert (r11_dfl_track == current_dfl_track_checked);
    assert (r11_dfl_valid == current_dfl_valid);
  end

  // Register pairs
  always_comb begin
    assert (2'(u_r11.state) == 2'(u_current.state));
    assert (u_r11.sample_valid == u_current.sample_valid);
    assert (u_r11.sample_position == u_current.sample_position);
    assert (u_r11.position == u_current.position);
    assert (u_r11.velocity == u_current.velocity);
    assert (u_r11.nominal == u_current.nominal);
    assert (u_r11.anchor == {u_current.anchor, 9'b0});
    assert (u_r11.period_count == u_current.period_count);
    assert (u_r11.frame_seen == u_current.frame_seen);
    assert (u_r11.stage_error == u_current.stage_error);
    assert (u_r11.dfl_track == {u_current.track_sign, {4{u_current.track_rail}}, u_current.track_value});
    assert (u_r11.dfl_valid == u_current.dfl_valid);
  end

endmodule
