// Test-enabled clock gate around a kit cell

module bsf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  // The latch opens while clk is low, so enable must settle before the rising edge
  sg13g2_slgcp_1 u_cell (
    .CLK (clk),
    .GATE(enable),
    .SCE (test_enable),
    .GCLK(clk_gated)
  );

endmodule
