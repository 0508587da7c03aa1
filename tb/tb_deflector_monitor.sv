`timescale 1ns/1ps

// Deflector tracking words against an expected stream
module tb_deflector_monitor #(
  parameter int MAX_WORDS = 16384
) (
  input  logic        clk_q,
  input  logic [15:0] dfl_track,
  input  logic        dfl_valid
);

  int errors = 0;

  logic [15:0] expected [0:MAX_WORDS-1];
  int expected_count = 0;
  bit compare = 0;

  logic [15:0] received [0:MAX_WORDS-1];
  realtime received_time [0:MAX_WORDS-1];
  int received_count = 0;
  int mismatches = 0;
  int stripes = 0;
  logic previous_valid = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns deflector: %s", $realtime, message);
  endtask

  always @(negedge clk_q) begin
    logic valid;
    logic [15:0] track;
    valid = dfl_valid;
    track = dfl_track;
    if (!valid && track != 0)
      report($sformatf("dfl_track %04h while dfl_valid is low", track));
    if (valid && !previous_valid) begin
      stripes++;
      received_count = 0;
      mismatches = 0;
    end
    if (valid) begin
      if (received_count < MAX_WORDS) begin
        received[received_count] = track;
        received_time[received_count] = $realtime;
      end
      if (compare && received_count < expected_count && track !== expected[received_count]) begin
        mismatches++;
        report($sformatf("word %0d: dfl_track %04h, expected %04h", received_count, track,
                         expected[received_count]));
      end
      received_count++;
    end
    previous_valid = valid;
  end

endmodule
