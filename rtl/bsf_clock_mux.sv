// Scan clock mux around a kit cell

module bsf_clock_mux (
  input  logic clk_functional,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .A0(clk_functional),
    .A1(clk_scan),
    .S (scan_mode),
    .X (clk_out)
  );

endmodule
