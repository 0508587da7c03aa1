`timescale 1ns/1ps

// Scan shift through every chain of a judith_bsf netlist
module judith_bsf_scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 256;

  logic rst_n = 1;
  logic presetn = 1;
  logic phase_sync = 0;
  logic scan_mode = 1;
  logic scan_en = 1;

  `include "judith_bsf_ports.svh"

  int flops;
  int longest;
  int cycles;
  int errors = 0;
  int total = 0;
  int length;
  logic [CHAINS-1:0] driven [];
  logic [CHAINS-1:0] seen [];

  // 25 MHz scan clock
  always #20 scan_clk = ~scan_clk;

  // Latency of a chain in scan clock cycles, or -1 if no latency carries the pattern
  function automatic int latency(int chain);
    logic [CHAINS-1:0] seen_word;
    logic [CHAINS-1:0] driven_word;
    bit carried;
    for (int delay = 1; delay <= longest; delay++) begin
      carried = 1;
      for (int t = delay; t < cycles && carried; t++) begin
        seen_word = seen[t];
        driven_word = driven[t - delay];
        carried = seen_word[chain] === driven_word[chain];
      end
      if (carried) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("SCAN FAIL: no +flops");
      $finish;
    end
    longest = (flops + CHAINS - 1) / CHAINS;
    cycles = longest + MARGIN;
    driven = new[cycles];
    seen = new[cycles];

    // Reset through the scan bypass of every reset synchronizer
    rst_n = 0;
    presetn = 0;
    #100;
    rst_n = 1;
    presetn = 1;

    // Inputs change in the low phase, so a falling-edge head flop and a
    // rising-edge one both take a bit one cycle later
    @(posedge scan_clk);
    for (int t = 0; t < cycles; t++) begin
      #30;
      driven[t] = $urandom;
      scan_in = driven[t];
      #5;
      seen[t] = scan_out;
      @(posedge scan_clk);
    end

    // Every chain carries the pattern, holds its share of the flops, and
    // together they hold all of them
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = latency(chain);
      if (length < 0) begin
        $display("SCAN ERROR: chain %0d does not carry the pattern to scan_out[%0d]", chain, chain);
        errors++;
      end else if (length < flops / CHAINS || length > longest) begin
        $display("SCAN ERROR: chain %0d holds %0d flops, not %0d or %0d", chain, length, flops / CHAINS, longest);
        errors++;
      end else begin
        $display("chain %0d: %0d flops", chain, length);
      end
      total += length;
    end
    if (errors == 0 && total != flops) begin
      $display("SCAN ERROR: chains hold %0d flops, the netlist %0d", total, flops);
      errors++;
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d flops on %0d chains, %0d cycles", flops, CHAINS, cycles);
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
