// A reset taken into a clock domain as data, by two kit flops without a reset, with a scan bypass.
// Its output falls and rises only just after rising edges of the clock, two edges after its input
// (three when the first stage resolves a change one edge late), so the registers that it clears are
// all cleared between two edges. Its input is the domain's own reset synchronizer output, which holds
// a core reset for at least two edges.

module bsf_clear_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  sg13g2_dfrbpq_1 u_stage1 (
    .CLK    (clk),
    .RESET_B(1'b1),
    .D      (reset_in_n),
    .Q      (stage1)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .CLK    (clk),
    .RESET_B(1'b1),
    .D      (stage1),
    .Q      (stage2)
  );

  sg13g2_mux2_1 u_bypass (
    .A0(stage2),
    .A1(reset_in_n),
    .S (scan_mode),
    .X (reset_out_n)
  );

endmodule
