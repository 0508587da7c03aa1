// Mutant "u_buffer.header_last inverted" against the stripe buffer as written

// The mutant reads ~header_last wherever header_last is read, its own hold path included, so its register
// toggles in every cycle outside an overhead slot. slot_tags.last is its only other reader, and the packer
// takes slot.last only while slot.overhead is high, so the assertion covers the one place it could show.
module header_last_mutant_check (
  input logic clk_h,
  input logic clk_h_reset_n,
  input logic slot_overhead,
  input logic final_slot,
  input logic header_last,
  input logic link_overhead
);

  logic mutant_register;

  always_ff @(posedge clk_h or negedge clk_h_reset_n) begin
    if (!clk_h_reset_n) begin
      mutant_register <= 1'b0;
    end else begin
      mutant_register <= slot_overhead ? final_slot : ~mutant_register;
    end
  end

  always_comb begin
    if (link_overhead) begin
      assert (~mutant_register == header_last);
    end
  end

endmodule

bind bsf_stripe_buffer header_last_mutant_check u_mutant (
  .clk_h        (clk_h),
  .clk_h_reset_n(clk_h_reset_n),
  .slot_overhead(slot_overhead),
  .final_slot   (state == STATE_FINAL),
  .header_last  (header_last),
  .link_overhead(tag_overhead[4])
);

// The stripe buffer as judith_bsf connects it. Every input is free in every cycle except the enable, which
// is config_h.enable from the configuration port: reset to 0 with clk_h_reset_n and loaded only at clk_h
// edges where config_apply_h is high. Offsets and margins come from the same register but are left free.
module header_last_mutant_env
  import bsf_pkg::*;
(
  input logic                clk_h,
  input logic                clk_h_reset_n,
  input stage_error_t        stage_error,
  input logic                enable_pending,
  input logic [3:0][8:0]     offset,
  input logic [9:0]          start_margin,
  input logic [9:0]          back_margin,
  input logic                row_valid,
  input logic [3:0]          slot_underrun,
  input logic [3:0]          slot_stale
);

  logic enable;
  logic config_apply_h;
  logic started = 1'b0;

  // FREE_ENABLE drops that rule, and the check must then fail
  always_ff @(posedge clk_h or negedge clk_h_reset_n) begin
    if (!clk_h_reset_n) begin
      enable <= 1'b0;
`ifdef FREE_ENABLE
    end else begin
`else
    end else if (config_apply_h) begin
`endif
      enable <= enable_pending;
    end
  end

  // Start from reset
  always_ff @(posedge clk_h) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!clk_h_reset_n);
    end
  end

  bsf_stripe_buffer u_buffer (
    .clk_h         (clk_h),
    .clk_h_reset_n (clk_h_reset_n),
    .stage_error   (stage_error),
    .enable        (enable),
    .offset        (offset),
    .start_margin  (start_margin),
    .back_margin   (back_margin),
    .config_apply_h(config_apply_h),
    .frame_toggle  (),
    .status        (),
    .row_valid     (row_valid),
    .write_go      (),
    .write_row     (),
    .stripe_open   (),
    .slot_row      (),
    .error_fraction(),
    .row_written   (),
    .read_row      (),
    .even_address  (),
    .read_window   (),
    .slot_underrun (slot_underrun),
    .slot_stale    (slot_stale),
    .skew_shift    (),
    .skew_load     (),
    .skew_clear    (),
    .slot_tags     ()
  );

endmodule
