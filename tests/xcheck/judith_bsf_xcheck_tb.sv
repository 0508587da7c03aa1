`timescale 1ns/1ps

// Four-state check: no control output of judith_bsf is unknown once reset has acted, held or released
module judith_bsf_xcheck_tb;

  real period_ns = 5.682;
  logic rst_n = 1;
  logic presetn = 1;
  logic phase_sync = 1;
  logic scan_mode = 0;
  logic scan_en = 0;

  `include "judith_bsf_ports.svh"

  int errors = 0;
  bit checking = 0;
  int phase_rises = 0;
  int link_words = 0;

  // Divided clocks of a neighbour, from the phase outputs
  logic bm_phase_sampled = 0;
  logic stg_phase_sampled = 0;
  logic clk_h = 0;
  logic clk_q = 0;

  `include "bench_clocks.svh"

  always @(negedge clk_f) begin
    bm_phase_sampled <= bm_phase;
    stg_phase_sampled <= stg_phase;
  end

  always @(posedge clk_f) begin
    clk_h <= bm_phase_sampled;
    clk_q <= stg_phase_sampled;
  end

  always @(posedge clk_q)
    phase_rises++;

  // A stage on its nominal line at a pitch of 64 counts, and rows whenever
  // they are taken
  always @(posedge clk_q) begin
    #1.0;
    stg_valid = 1;
    stg_pos = stg_pos + 32'd127 + {31'h0, phase_rises[0]};
  end

  always @(posedge clk_h) begin
    #1.0;
    bm_valid = 1;
    if (bm_valid && bm_ready)
      bm_data = {4{bm_data[31:0] * 32'h9E37_79B1 + 32'h7F4A_7C15}};
  end

  always @(negedge clk_f)
    if (lnk_valid === 1'b1)
      link_words++;

  // Every output that qualifies or times a transfer
  // Icarus reads a concatenation for $isunknown into a shared buffer whose bits above the width keep
  // an earlier call's contents, so the outputs are joined into a net first
  wire [17:0] control_outputs = {bm_ready, bm_phase, lnk_valid, lnk_sof, stg_phase, dfl_valid, dfl_phase,
                                 apb_pready, apb_pslverr, irq, scan_out};

  always @(negedge clk_f)
    if (checking && $isunknown(control_outputs)) begin
      errors++;
      if (errors <= 10)
        $display("ERROR %0.3f ns: unknown control output: bm_ready %b bm_phase %b lnk_valid %b lnk_sof %b stg_phase %b dfl_valid %b dfl_phase %b apb_pready %b apb_pslverr %b irq %b scan_out %b",
                 $realtime, bm_ready, bm_phase, lnk_valid, lnk_sof, stg_phase, dfl_valid, dfl_phase, apb_pready,
                 apb_pslverr, irq, scan_out);
    end

  // Data is known whenever its valid is
  always @(negedge clk_f)
    if (checking && ((lnk_valid === 1'b1 && $isunknown(lnk_data)) || (dfl_valid === 1'b1 && $isunknown(dfl_track)))) begin
      errors++;
      if (errors <= 10)
        $display("ERROR %0.3f ns: unknown data with its valid high", $realtime);
    end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1.0;
    apb_paddr = address;
    apb_pwrite = 1;
    apb_pwdata = data;
    apb_psel = 1;
    @(posedge pclk);
    #1.0;
    apb_penable = 1;
    do
      @(posedge pclk);
    while (apb_pready !== 1'b1);
    #1.0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  initial begin
    #0.5;
    rst_n = 0;
    presetn = 0;
    // Both resets assert asynchronously, so the outputs are checked while they are held too
    #100.0;
    checking = 1;
    #100.0;
    presetn = 1;
    #30.0;
    rst_n = 1;
    #100.0;

    // a short stripe
    apb_write(12'h040, 32'h0000_8000);
    apb_write(12'h044, 32'h007F_8080);
    apb_write(12'h048, 32'h0040_0000);
    apb_write(12'h04C, 32'h0010_0000);
    apb_write(12'h050, 32'h0000_7000);
    apb_write(12'h054, 32'h0000_1000);
    apb_write(12'h060, 32'h0003_0001);
    apb_write(12'h070, 32'h7654_3210);
    apb_write(12'h000, 32'h1);
    apb_write(12'h004, 32'h1);
    #12000.0;

    // core reset alone, then APB reset alone
    rst_n = 0;
    #100.0;
    rst_n = 1;
    #1000.0;
    presetn = 0;
    #100.0;
    presetn = 1;
    #1000.0;

    if (phase_rises < 100 || link_words < 514) begin
      errors++;
      $display("ERROR: %0d clk_q edges and %0d link words, the block did not run", phase_rises, link_words);
    end
    $display("%0d clk_q edges, %0d link words, %0d errors", phase_rises, link_words, errors);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
