// Load and change counts of one register bank, printed when the simulation ends

module bank_counter #(
  parameter string BANK = "",
  parameter string CLOCK = "",
  parameter string ENABLE = "",
  parameter int FLOPS = 1,
  parameter int WIDTH = 1,
  parameter bit FALLING = 1'b0
) (
  input logic             clk,
  input logic             reset_n,
  input logic             enable,
  input logic [WIDTH-1:0] value
);

  longint cycles = 0;
  longint loads = 0;
  longint changes = 0;
  logic [WIDTH-1:0] previous;

  // The enable and value are read at the bank's own edge, before its registers update, which is what
  // the flops see. A change counted at one edge was loaded at the edge before.
  if (FALLING) begin : g_falling
    always @(negedge clk) begin
      cycles++;
      if (reset_n && enable) begin
        loads++;
      end
      if (cycles > 1 && value !== previous) begin
        changes++;
      end
      previous = value;
    end
  end else begin : g_rising
    always @(posedge clk) begin
      cycles++;
      if (reset_n && enable) begin
        loads++;
      end
      if (cycles > 1 && value !== previous) begin
        changes++;
      end
      previous = value;
    end
  end

  final begin
    $display("BANK\t%m\t%s\t%0d\t%s\t%0d\t%0d\t%0d\t%s", BANK, FLOPS, CLOCK, cycles, loads, changes, ENABLE);
  end

endmodule
