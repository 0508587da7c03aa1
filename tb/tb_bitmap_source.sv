`timescale 1ns/1ps

// Bitmap row source with valid/ready and programmable gaps
module tb_bitmap_source #(
  parameter int MAX_ROWS = 8192
) (
  input  logic         clk_h,
  output logic [127:0] bm_data,
  output logic         bm_valid,
  input  logic         bm_ready
);

  localparam realtime DRIVE_DELAY = 1.0;

  logic [127:0] rows [0:MAX_ROWS-1];

  // Controls set by the test
  bit active = 0;
  int row_limit = 0;
  int gap_period = 0;
  int gap_length = 0;
  int gap_percent = 0;

  // Progress
  int next_row = 0;
  int accepted = 0;
  int stalled_cycles = 0;
  int stripe_rows = 0;
  int ready_after_limit = 0;
  int pattern_cycle = 0;
  bit restart_request = 0;
  int restart_limit = 0;

  // Credit mode: credit[k] more rows become available at clk_h edge k
  logic [3:0] credit [0:4*MAX_ROWS-1];
  bit credit_mode = 0;
  int credit_count = 0;
  int credit_index = 0;
  int offered = 0;

  logic ready_sampled = 0;

  initial begin
    bm_data = 0;
    bm_valid = 0;
  end

  always @(negedge clk_h)
    ready_sampled <= bm_ready;

  function automatic bit in_gap();
    if (gap_percent > 0 && ($urandom % 100) < gap_percent)
      return 1;
    if (gap_period > 0 && pattern_cycle >= gap_period - gap_length)
      return 1;
    return 0;
  endfunction

  // Handshake at the rising edge, next offer just after it
  always @(posedge clk_h) begin
    bit offer;
    bit fresh;
    fresh = 0;
    if (ready_sampled && stripe_rows > 0 && accepted >= stripe_rows)
      ready_after_limit++;
    if (bm_valid && ready_sampled) begin
      accepted++;
      next_row++;
    end
    if (bm_valid && !ready_sampled)
      stalled_cycles++;
    if (gap_period > 0)
      pattern_cycle = (pattern_cycle + 1) % gap_period;
    if (restart_request) begin
      restart_request = 0;
      next_row = 0;
      accepted = 0;
      stalled_cycles = 0;
      ready_after_limit = 0;
      pattern_cycle = 0;
      credit_index = 0;
      offered = 0;
      row_limit = restart_limit;
      fresh = 1;
    end
    if (credit_mode) begin
      if (credit_index < credit_count) begin
        offered += int'(credit[credit_index]);
        credit_index++;
      end
      offer = next_row < offered && next_row < MAX_ROWS;
    end
    else if (bm_valid && !ready_sampled && !fresh)
      offer = 1;
    else
      offer = active && next_row < row_limit && next_row < MAX_ROWS && !in_gap();
    if (!active && !credit_mode)
      offer = 0;
    #(DRIVE_DELAY);
    bm_valid = offer;
    bm_data = offer ? rows[next_row] : 128'h0;
  end

  // Starts a new stripe at row 0 on the next rising edge, dropping any row
  // still on offer
  task automatic restart(input int limit);
    restart_limit = limit;
    restart_request = 1;
  endtask

  // Rows become available by the credit list from the next rising edge on
  task automatic start_credits(input int count);
    credit_mode = 1;
    active = 1;
    credit_count = count;
    restart(MAX_ROWS);
  endtask

  task automatic set_gaps(input int period, input int length, input int percent);
    gap_period = period;
    gap_length = length;
    gap_percent = percent;
    pattern_cycle = 0;
  endtask

endmodule
