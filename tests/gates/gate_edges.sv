// Clock edges that a bank's gates pass while the bank's load condition is low, counted and printed at the end

module gate_edges #(
  parameter string BANK = "",
  parameter int GATES = 1
) (
  input logic             test_enable,
  input logic [GATES-1:0] clk_gated,
  input logic             allowed
);

  longint edges = 0;
  longint wrong = 0;

  // The condition is read at the gated edge, before the bank's registers update
  for (genvar i = 0; i < GATES; i++) begin : g_gate
    always @(posedge clk_gated[i]) begin
      edges++;
      if (!test_enable && !allowed) begin
        wrong++;
        if (wrong <= 3) begin
          $display("GATE EDGE %s gate %0d at %0t ns with its load condition low", BANK, i, $time);
        end
      end
    end
  end

  final begin
    $display("GATES\t%s\t%0d\t%0d\t%0d", BANK, GATES, edges, wrong);
  end

endmodule
