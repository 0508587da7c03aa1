`timescale 1ns/1ps

// Clock alignment of bsf_clock_gen: every clk_h and clk_q rising edge on a
// clk_f rising edge after each reset and phase_sync pulse, and the replica
// dividers in step with the root dividers
module bsf_clock_gen_tb;

  // clk_f edges from the edge that samples phase_sync at 1 to the first
  // clk_h and clk_q rising edge
  localparam int FIRST_RISE = 2;

  real period_ns = 5.682;
  logic clk_f = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic phase_sync = 1;

  logic clk_f_tree;
  logic clk_h;
  logic clk_q;
  logic pclk_tree;
  logic clk_f_reset_n;
  logic clk_h_reset_n;
  logic clk_q_reset_n;
  logic pclk_reset_n;
  logic pclk_core_reset_n;
  logic pclk_core_clear_n;
  logic bm_phase;
  logic stg_phase;
  logic dfl_phase;
  logic capture_phase;
  logic capture_phase_next;
  logic previous_capture_phase_next = 0;

  int errors = 0;
  int clk_h_rises = 0;
  int clk_q_rises = 0;
  int replica_h_rises = 0;
  int replica_q_rises = 0;
  int core_resets = 0;
  int pulsed_starts = 0;
  int ignored_pulses = 0;
  int apb_resets = 0;
  longint clk_f_edges = 0;
  realtime clk_f_rise_time = -1;
  longint last_clk_h_edge = -1;
  longint last_clk_q_edge = -1;
  longint first_clk_h_edge = -1;
  longint clk_h_reset_edges = 0;
  longint clk_q_reset_edges = 0;

  // Levels in the middle of the previous clk_f cycle
  logic previous_clk_h_reset_n = 0;
  logic previous_clk_q_reset_n = 0;
  bit reset_asserted = 0;
  logic previous_bm_phase = 0;
  logic previous_stg_phase = 0;
  logic previous_dfl_phase = 0;

  bsf_clock_gen dut (
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .*
  );

  `include "bench_clocks.svh"

  task automatic report(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  always @(posedge clk_f) begin
    clk_f_edges++;
    clk_f_rise_time = $realtime;
  end

  // Divided edges on clk_f edges, clk_q only with clk_h, at their periods
  always @(posedge clk_h) begin
    #0;
    clk_h_rises++;
    if ($realtime != clk_f_rise_time)
      report("clk_h rose off a clk_f rising edge");
    if (last_clk_h_edge >= 0 && clk_f_edges - last_clk_h_edge != 2)
      report($sformatf("clk_h rose %0d clk_f edges after its last rise", clk_f_edges - last_clk_h_edge));
    if (first_clk_h_edge < 0)
      first_clk_h_edge = clk_f_edges;
    last_clk_h_edge = clk_f_edges;
    if (!previous_clk_h_reset_n)
      clk_h_reset_edges++;
  end

  always @(posedge clk_q) begin
    #0;
    clk_q_rises++;
    if ($realtime != clk_f_rise_time)
      report("clk_q rose off a clk_f rising edge");
    if (last_clk_h_edge != clk_f_edges)
      report("clk_q rose without clk_h");
    if (last_clk_q_edge >= 0 && clk_f_edges - last_clk_q_edge != 4)
      report($sformatf("clk_q rose %0d clk_f edges after its last rise", clk_f_edges - last_clk_q_edge));
    last_clk_q_edge = clk_f_edges;
    if (!previous_clk_q_reset_n)
      clk_q_reset_edges++;
  end

  // Replica dividers rise on the same clk_f edges as the root dividers
  always @(posedge dut.replica_h) begin
    #0;
    replica_h_rises++;
    if ($realtime != clk_f_rise_time)
      report("replica_h rose off a clk_f rising edge");
    if (last_clk_h_edge != clk_f_edges)
      report("replica_h rose without clk_h");
  end

  always @(posedge dut.replica_q) begin
    #0;
    replica_q_rises++;
    if ($realtime != clk_f_rise_time)
      report("replica_q rose off a clk_f rising edge");
    if (last_clk_q_edge != clk_f_edges)
      report("replica_q rose without clk_q");
  end

  always @(negedge rst_n)
    reset_asserted = 1;

  // The phase outputs lead their divided clock by one clk_f cycle, and the
  // packer's capture phase follows clk_h. A cycle cut by rst_n is skipped.
  always @(negedge clk_f) begin
    if (!reset_asserted) begin
      if (previous_bm_phase !== clk_h)
        report($sformatf("clk_h %b after a cycle with bm_phase %b", clk_h, previous_bm_phase));
      if (previous_stg_phase !== clk_q)
        report($sformatf("clk_q %b after a cycle with stg_phase %b", clk_q, previous_stg_phase));
      if (previous_dfl_phase !== clk_q)
        report($sformatf("clk_q %b after a cycle with dfl_phase %b", clk_q, previous_dfl_phase));
    end
    if (capture_phase !== clk_h)
      report($sformatf("capture_phase %b with clk_h %b", capture_phase, clk_h));
    // The packer's copy takes capture_phase_next at each edge, so it must equal capture_phase
    if (!reset_asserted && previous_capture_phase_next !== capture_phase)
      report($sformatf("capture_phase %b after a cycle with capture_phase_next %b", capture_phase,
                       previous_capture_phase_next));
    if (dut.replica_q !== clk_q)
      report($sformatf("replica_q %b with clk_q %b", dut.replica_q, clk_q));
    if (dut.replica_run !== dut.divider_run)
      report($sformatf("replica_run %b with the root divider's run %b", dut.replica_run, dut.divider_run));
    if (!rst_n && (clk_h || clk_q || bm_phase || stg_phase || dfl_phase))
      report("divided clock or phase output high during rst_n");
    reset_asserted = !rst_n;
    previous_bm_phase = bm_phase;
    previous_capture_phase_next = capture_phase_next;
    previous_stg_phase = stg_phase;
    previous_dfl_phase = dfl_phase;
    previous_clk_h_reset_n = clk_h_reset_n;
    previous_clk_q_reset_n = clk_q_reset_n;
  end

  // Divided clocks keep their rate over a number of clk_f edges (a multiple of 4)
  task automatic expect_running(input int count, input string after);
    int h_before;
    int q_before;
    @(posedge clk_f);
    #1.0;
    h_before = clk_h_rises;
    q_before = clk_q_rises;
    repeat (count) @(posedge clk_f);
    #1.0;
    if (clk_h_rises - h_before != count / 2 || clk_q_rises - q_before != count / 4)
      report($sformatf("%0d clk_h and %0d clk_q rises in %0d clk_f cycles %s", clk_h_rises - h_before,
                       clk_q_rises - q_before, count, after));
  endtask

  // phase_sync pulses while the dividers run must move no edge
  task automatic pulse_while_running(input real fraction, input int width);
    #(period_ns * fraction);
    phase_sync = 1;
    repeat (width) @(posedge clk_f);
    #(period_ns * fraction);
    phase_sync = 0;
    ignored_pulses++;
    expect_running(16, "after a phase_sync pulse while running");
  endtask

  // presetn alone leaves the core domains and the divided clocks running
  task automatic apb_reset(input real fraction);
    @(posedge clk_f);
    #(period_ns * fraction);
    presetn = 0;
    fork
      expect_running(32, "across a presetn reset");
      begin
        #0.1;
        if (pclk_reset_n !== 1'b0)
          report("pclk_reset_n not asserted by presetn");
        repeat (8) @(posedge clk_f);
        #(period_ns * fraction);
        presetn = 1;
      end
      repeat (32) @(negedge clk_f)
        if (!clk_f_reset_n || !clk_h_reset_n || !clk_q_reset_n || !pclk_core_reset_n)
          report("a core reset followed presetn");
    join
    if (pclk_reset_n !== 1'b1)
      report("pclk_reset_n not released after presetn");
    apb_resets++;
  endtask

  // One reset: release a fraction of a period after a clk_f rising edge,
  // phase_sync tied to 1 or pulsed later
  task automatic reset_and_start(input real fraction, input bit pulsed, input int delay);
    longint release_edge;
    longint sampled_edge;
    @(posedge clk_f);
    #(period_ns * 0.3);
    rst_n = 0;
    phase_sync = !pulsed;
    repeat (3 + delay) @(posedge clk_f);
    #(period_ns * fraction);
    release_edge = clk_f_edges;
    first_clk_h_edge = -1;
    last_clk_h_edge = -1;
    last_clk_q_edge = -1;
    clk_h_reset_edges = 0;
    clk_q_reset_edges = 0;
    rst_n = 1;

    // the clk_f synchronizer releases on the second edge
    @(posedge clk_f);
    #0.5;
    if (clk_f_reset_n !== 1'b0)
      report("clk_f_reset_n released on the first clk_f edge");
    @(posedge clk_f);
    #0.5;
    if (clk_f_reset_n !== 1'b1)
      report("clk_f_reset_n not released on the second clk_f edge");

    if (pulsed) begin
      repeat (delay) @(posedge clk_f);
      #1.0;
      phase_sync = 1;
      sampled_edge = clk_f_edges + 1;
      @(posedge clk_f);
      #1.0;
      phase_sync = 0;
    end
    else
      sampled_edge = release_edge + 3;
    repeat (64) @(posedge clk_f);
    core_resets++;
    if (pulsed)
      pulsed_starts++;
    if (first_clk_h_edge != sampled_edge + FIRST_RISE)
      report($sformatf("release after edge %0d: first clk_h rise at edge %0d, phase_sync sampled at edge %0d",
                       release_edge, first_clk_h_edge, sampled_edge));
    if (clk_h_reset_edges != 2 || clk_q_reset_edges != 2)
      report($sformatf("clk_h and clk_q synchronizers released after %0d and %0d of their edges",
                       clk_h_reset_edges, clk_q_reset_edges));
    if (!clk_h_reset_n || !clk_q_reset_n)
      report("divided domains still in reset");
    expect_running(16, "after the start");
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.5;
    rst_n = 0;
    presetn = 0;
    #50.0;
    presetn = 1;
    rst_n = 1;
    repeat (20) @(posedge clk_f);
    expect_running(16, "after the first reset");
    for (int k = 0; k < 10; k++) begin
      reset_and_start(0.1 * k, 0, k);
      reset_and_start(0.1 * k, 1, k);
      pulse_while_running(0.1 * k, 1 + k % 3);
      apb_reset(0.1 * k);
    end
    repeat (100) @(posedge clk_f);
    if (replica_h_rises != clk_h_rises || replica_q_rises != clk_q_rises)
      report("replica dividers rose a different number of times than the root dividers");
    $display("%0d rst_n resets (%0d started by a phase_sync pulse), %0d ignored phase_sync pulses, %0d presetn resets",
             core_resets, pulsed_starts, ignored_pulses, apb_resets);
    $display("%0d clk_h, %0d clk_q, %0d replica_h and %0d replica_q rising edges checked, %0d errors", clk_h_rises,
             clk_q_rises, replica_h_rises, replica_q_rises, errors);
    if (errors == 0)
      $display("ALIGNMENT PASS");
    else
      $display("ALIGNMENT FAIL");
    $finish;
  end

endmodule
