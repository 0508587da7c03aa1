// One eight-column group of the stripe buffer: its even-row and odd-row SRAMs and eight interpolator lanes.
// In a row slot the group takes the read window, read enables and addresses that the stripe buffer
// registered a cycle ahead, and launches both reads on the falling edge.
// The words are captured on the second rising edge, put in row order by the parity of the row, and
// interpolated by the fraction of the same slot into the lane result register on the third. A word that
// is not read (underrun, stale, or a row below zero) enters the lanes as zero doses.

module bsf_group
  import bsf_pkg::*;
(
  input  logic              clk_h,
  input  logic              clk_h_reset_n,
  input  logic              slot_row,
  input  logic [5:0]        error_fraction,
  input  logic              row_written,
  input  logic [9:0]        read_row,
  input  logic [8:0]        even_address,
  input  read_window_t      read_window,
  output logic              slot_underrun,
  output logic              slot_stale,
  input  logic              write_go,
  input  logic [9:0]        write_row,
  input  logic [31:0]       write_data,
  output logic [31:0]       lane_dose
);

  logic beyond_written;
  logic first_negative;
  logic second_negative;
  logic first_stale;
  logic zero_stale;
  logic below_window;
  logic read_first;
  logic read_second;
  logic launch_read_even;
  logic launch_read_odd;
  logic [8:0] launch_even_address;
  logic [8:0] launch_odd_address;
  logic launch_write_even;
  logic launch_write_odd;
  logic [8:0] launch_write_address;
  logic [31:0] launch_write_data;
  logic [31:0] even_read_data;
  logic [31:0] odd_read_data;
  logic [31:0] even_word;
  logic [31:0] odd_word;
  logic [3:0] memory_select;
  logic [5:0] memory_fraction;
  logic [3:0] capture_select;
  logic [5:0] capture_fraction;
  logic [31:0] first_word;
  logic [31:0] second_word;
  logic [31:0] lane_result;

  // Read window
  // Rows below zero read as zero doses; for r = -1 the slot still reads row 0, which must lie in the
  // window.
  assign beyond_written = row_written ? read_window.beyond_if_written : read_window.beyond_if_not_written;
  assign first_negative = read_window.first_negative;
  assign second_negative = read_window.second_negative;
  assign first_stale = row_written ? read_window.stale_if_written : read_window.stale_if_not_written;
  assign zero_stale = row_written ? read_window.zero_stale_if_written : read_window.zero_stale_if_not_written;
  assign below_window = ~second_negative & (first_negative ? zero_stale : first_stale);
  assign slot_underrun = slot_row & beyond_written;
  assign slot_stale = slot_row & ~beyond_written & below_window;
  // The enables were formed from the same window a cycle ahead, so the falling-edge launch sees only the
  // row written at the slot's edge and the row parity behind its registers.
  assign read_first = row_written ? read_window.read_first_if_written : read_window.read_first_if_not_written;
  assign read_second = row_written ? read_window.read_second_if_written
                                   : read_window.read_second_if_not_written;

  // SRAM inputs on the falling edge
  always_ff @(negedge clk_h or negedge clk_h_reset_n) begin
    if (!clk_h_reset_n) begin
      launch_read_even <= 1'b0;
      launch_read_odd <= 1'b0;
      launch_write_even <= 1'b0;
      launch_write_odd <= 1'b0;
    end else begin
      launch_read_even <= read_row[0] ? read_second : read_first;
      launch_read_odd <= read_row[0] ? read_first : read_second;
      launch_write_even <= write_go & ~write_row[0];
      launch_write_odd <= write_go & write_row[0];
    end
  end

  always_ff @(negedge clk_h) begin
    launch_even_address <= even_address;
    launch_odd_address <= read_row[9:1];
    launch_write_address <= write_row[9:1];
    launch_write_data <= write_data;
  end

  bsf_sram_2p512x32 u_sram_even (
    .clk          (clk_h),
    .write_enable (launch_write_even),
    .write_address(launch_write_address),
    .write_data   (launch_write_data),
    .read_enable  (launch_read_even),
    .read_address (launch_even_address),
    .read_data    (even_read_data)
  );

  bsf_sram_2p512x32 u_sram_odd (
    .clk          (clk_h),
    .write_enable (launch_write_odd),
    .write_address(launch_write_address),
    .write_data   (launch_write_data),
    .read_enable  (launch_read_odd),
    .read_address (launch_odd_address),
    .read_data    (odd_read_data)
  );

  // Slot tags
  // Each select names the SRAM that holds the first (row r) or second (row r + 1) word of the slot; a word
  // that was not read is selected from neither and reads as zero doses.
  always_ff @(posedge clk_h or negedge clk_h_reset_n) begin
    if (!clk_h_reset_n) begin
      memory_select <= 4'd0;
      capture_select <= 4'd0;
    end else begin
      memory_select <= {read_second & read_row[0], read_second & ~read_row[0],
                        read_first & ~read_row[0], read_first & read_row[0]};
      capture_select <= memory_select;
    end
  end

  always_ff @(posedge clk_h) begin
    memory_fraction <= error_fraction;
    capture_fraction <= memory_fraction;
  end

  // Read capture
  // The SRAM outputs arrive late in the cycle, so they go into these flops with no logic in front.
  always_ff @(posedge clk_h) begin
    even_word <= even_read_data;
    odd_word <= odd_read_data;
  end

  // Row order
  assign first_word = ({32{capture_select[0]}} & odd_word) | ({32{capture_select[1]}} & even_word);
  assign second_word = ({32{capture_select[2]}} & odd_word) | ({32{capture_select[3]}} & even_word);

  // Interpolator lanes
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [3:0] first_dose;
    logic [3:0] second_dose;
    logic signed [4:0] dose_step;
    logic signed [9:0] weighted_step;

    assign first_dose = first_word[4*lane +: 4];
    assign second_dose = second_word[4*lane +: 4];
    assign dose_step = signed'({1'b0, second_dose}) - signed'({1'b0, first_dose});

    // The sum stays within 0 to 1023, so ten-bit modular arithmetic gives it exactly
    assign weighted_step = 10'(dose_step) * signed'({4'b0, capture_fraction});
    assign lane_result[4*lane +: 4] = 4'(({first_dose, 6'd32} + weighted_step) >> 6);
  end

  always_ff @(posedge clk_h) begin
    lane_dose <= lane_result;
  end

endmodule
