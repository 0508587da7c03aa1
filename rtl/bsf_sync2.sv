// Two-flop synchronizer of kit flops, one pair per bit

module bsf_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic stage1;

    sg13g2_dfrbpq_1 u_stage1 (
      .CLK    (clk),
      .RESET_B(reset_n),
      .D      (data_in[i]),
      .Q      (stage1)
    );

    sg13g2_dfrbpq_1 u_stage2 (
      .CLK    (clk),
      .RESET_B(reset_n),
      .D      (stage1),
      .Q      (data_out[i])
    );
  end

endmodule
