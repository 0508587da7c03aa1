`timescale 1ns/1ps

// Stage metrology: one sample launched on each rising edge of its own clk_q
module tb_stage_driver #(
  parameter int MAX_SAMPLES = 16384
) (
  input  logic        clk_q,
  output logic [31:0] stg_pos,
  output logic        stg_valid
);

  localparam realtime LAUNCH_DELAY = 1.0;

  // [32] valid, [31:0] position
  logic [32:0] samples [0:MAX_SAMPLES-1];

  bit active = 0;
  bit start_request = 0;
  bit holding = 0;
  logic [32:0] held_sample = 0;
  int sample_count = 0;
  int next_sample = 0;
  longint edges = 0;
  longint first_edge = 0;

  initial begin
    stg_pos = 0;
    stg_valid = 0;
  end

  always @(posedge clk_q) begin
    logic [32:0] sample;
    edges++;
    if (start_request) begin
      start_request = 0;
      holding = 0;
      active = 1;
      next_sample = 0;
      first_edge = edges;
    end
    sample = holding ? held_sample : 33'h0;
    if (active && next_sample < sample_count) begin
      sample = samples[next_sample];
      next_sample++;
    end
    else
      active = 0;
    #(LAUNCH_DELAY);
    stg_valid = sample[32];
    stg_pos = sample[31:0];
  end

  // Sample 0 is launched on the next rising edge
  task automatic start(input int count);
    sample_count = count;
    start_request = 1;
  endtask

  task automatic stop();
    active = 0;
    start_request = 0;
    holding = 0;
  endtask

  // A lone sample held on the port from now on, outside the sample list
  task automatic hold(input logic valid, input logic [31:0] position);
    active = 0;
    start_request = 0;
    holding = 1;
    held_sample = {valid, position};
    stg_valid = valid;
    stg_pos = position;
  endtask

endmodule
