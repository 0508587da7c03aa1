// Fine skew FIFOs: one shift register of SKEW_DEPTH rows per column, read at the column's delay tap.
// Every column shifts together once per row slot, so one row of fill bits serves all of them: a tap
// whose stage has not been refilled since the stripe started reads as zero doses. The taps are loaded
// from the running delays as each overhead slot passes, so a new delay starts with a frame.

module bsf_skew #(
  parameter int SKEW_DEPTH = bsf_pkg::SKEW_DEPTH
) (
  input  logic                clk_h,
  input  logic                test_enable,
  input  logic                shift,
  input  logic                load,
  input  logic                clear,
  input  logic [31:0][bsf_pkg::DELAY_WIDTH-1:0] delay,
  input  logic [127:0]        lane_dose,
  input  bsf_pkg::link_slot_t slot_in,
  output bsf_pkg::link_slot_t slot_out
);

  // Tap index width, three bits up to depth 8 and four above
  localparam int TAP_WIDTH = (SKEW_DEPTH > 8) ? 4 : 3;

  logic [SKEW_DEPTH-1:0][127:0] stage;
  logic [SKEW_DEPTH-1:0] filled;
  logic [127:0] tap_row;
  logic [32*TAP_WIDTH-1:0] taps;
  logic [32*TAP_WIDTH-1:0] delay_bits;

  // Shift registers
  always_ff @(posedge clk_h) begin
    if (shift) begin
      stage[0] <= lane_dose;
      for (int k = 1; k < SKEW_DEPTH; k++) begin
        stage[k] <= stage[k-1];
      end
    end
  end

  always_ff @(posedge clk_h) begin
    if (clear) begin
      filled <= '0;
    end else if (shift) begin
      filled <= {filled[SKEW_DEPTH-2:0], 1'b1};
    end
  end

  // Column taps
  // Taps load only in the overhead slot, so they take their clock through a
  // gate for every eight flops.
  for (genvar i = 0; i < 4 * TAP_WIDTH; i++) begin : g_tap_gate
    logic clk_gated;

    bsf_clock_gate u_gate (
      .clk        (clk_h),
      .enable     (load),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated) begin
      taps[8*i +: 8] <= delay_bits[8*i +: 8];
    end
  end

  // The delays arrive clamped to SKEW_DEPTH - 1, so every tap names an existing stage.
  for (genvar column = 0; column < 32; column++) begin : g_column
    logic [TAP_WIDTH-1:0] tap;
    logic [4*SKEW_DEPTH-1:0] history;

    assign delay_bits[TAP_WIDTH*column +: TAP_WIDTH] = delay[column][TAP_WIDTH-1:0];
    assign tap = taps[TAP_WIDTH*column +: TAP_WIDTH];

    for (genvar k = 0; k < SKEW_DEPTH; k++) begin : g_stage
      assign history[4*k +: 4] = stage[k][4*column +: 4];
    end

    assign tap_row[4*column +: 4] = filled[tap] ? history[4*tap +: 4] : 4'd0;
  end

  always_comb begin
    slot_out = slot_in;
    slot_out.row = tap_row;
  end

endmodule
