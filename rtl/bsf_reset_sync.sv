// Reset synchronizer of kit cells with asynchronous assertion, synchronous release and a scan bypass

module bsf_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  sg13g2_dfrbpq_1 u_stage1 (
    .CLK    (clk),
    .RESET_B(reset_in_n),
    .D      (1'b1),
    .Q      (stage1)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .CLK    (clk),
    .RESET_B(reset_in_n),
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
