// Functional models of the kit's sequential cells in a judith_bsf netlist, without timing. Verilator
// runs the kit's own sequential primitives wrongly behind clock buffers (a flop there takes its
// neighbour's new value), so these stand in for them.

module sg13g2_sdfrbpq_1 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B,
  input  logic SCD,
  input  logic SCE
);

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= SCE ? SCD : D;
    end
  end

endmodule

// The double-drive flop behaves as the single-drive one
module sg13g2_sdfrbpq_2 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B,
  input  logic SCD,
  input  logic SCE
);

  sg13g2_sdfrbpq_1 u_flop (.*);

endmodule

module sg13g2_dllrq_1 (
  output logic Q,
  input  logic D,
  input  logic GATE_N,
  input  logic RESET_B
);

  always_latch begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (!GATE_N) begin
      Q = D;
    end
  end

endmodule

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
