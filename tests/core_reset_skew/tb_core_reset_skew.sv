`timescale 1ns/1ps

// Status reads and the interrupt across a core reset whose clear reaches the pclk side unevenly. In
// silicon the clear of rst_n reaches the status and count synchronizers and the registers behind them
// through different branches of the reset tree, and a zero-delay simulation clears them all at once, so
// the bench drives the RESET_B pins of the synchronizers' kit flops from a copy of their reset net that
// is 0.3 ns late (+skew_ns), and holds the count bases for the same time after that net falls. Around a fall of rst_n before, after and between pclk edges it checks that
// IRQ_STATUS stays clear and irq low, that every read of UNDERRUNS and FRAMES returns the count before
// the reset or 0, and that STATUS, UNDERRUNS and FRAMES read 0 from the third pclk edge after the fall.
module tb_core_reset_skew;
  import bsf_pkg::*;

  real period_ns = 4.95;
  logic rst_n = 0;
  logic presetn = 0;
  logic phase_sync = 1;
  logic scan_mode = 0;
  logic scan_en = 0;

  `include "judith_bsf_ports.svh"
  `include "bench_clocks.svh"

  localparam real PCLK_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam int STALL_LIMIT = 20;

  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_UNDERRUNS = 12'h014;
  localparam logic [11:0] ADDRESS_FRAMES = 12'h018;

  localparam logic [31:0] UNDERRUN_BIT = 32'h10;
  localparam logic [15:0] UNDERRUN_BASE = 16'd100;
  localparam logic [15:0] UNDERRUN_TOTAL = 16'd150;
  localparam logic [15:0] FRAME_BASE = 16'd1000;
  localparam logic [15:0] FRAME_TOTAL = 16'd1007;
  localparam logic [31:0] UNDERRUNS_BEFORE = 32'(UNDERRUN_TOTAL - UNDERRUN_BASE);
  localparam logic [31:0] FRAMES_BEFORE = 32'(FRAME_TOTAL - FRAME_BASE);

  // Read placement. Read n of a run ends its first access cycle at edge shift + 2 + 3n after the
  // reference edge and rst_n falls next to edge FALL_EDGE. A shift of three cycles moves each register
  // into the next one's place, so shifts 0 to 11 put every register's first access cycle on every edge
  // near the fall. From CLEAR_EDGE, counted from the fall, every copy must read 0.
  localparam int FALL_EDGE = 14;
  localparam int READS = 12;
  localparam int SHIFTS = 12;
  localparam int CLEAR_EDGE = 3;

  // Fall points
  localparam int FALLS = 3;
  localparam real FALL_OFFSET [FALLS] = '{-0.2, 0.2, -10.0};
  localparam string FALL_NAME [FALLS] = '{
    "rst_n 0.2 ns before a pclk edge",
    "rst_n 0.2 ns after a pclk edge",
    "rst_n in mid-cycle"
  };

  // Checks
  localparam int SETUP = 0;
  localparam int SKEW = 1;
  localparam int IRQ = 2;
  localparam int IRQ_STATUS = 3;
  localparam int STATUS = 4;
  localparam int UNDERRUNS = 5;
  localparam int FRAMES = 6;
  localparam int TRANSFERS = 7;
  localparam int CHECKS = 8;
  localparam string CHECK_NAME [CHECKS] = '{
    "setup: STATUS, counts and IRQ_STATUS before the reset",
    "skew: synchronizer RESET_B pins follow their reset net late",
    "irq: low after every pclk edge from the IRQ_STATUS clear on",
    "IRQ_STATUS: every read 0 through the reset and after",
    "STATUS: every read 0x10 or 0, and 0 from the third edge",
    "UNDERRUNS: every read 50 or 0, and 0 from the third edge",
    "FRAMES: every read 7 or 0, and 0 from the third edge",
    "transfers: one wait state, no apb_pslverr"
  };

  real skew_ns = 0.3;
  int fall;
  int shift;
  real fall_time;
  bit fallen = 0;
  bit irq_watch = 0;
  bit run_failed [CHECKS];
  int failed_runs [CHECKS][FALLS];
  string first_error [CHECKS][FALLS];
  int error_lines = 0;
  int total_failures = 0;

  // Core outputs towards the register file
  function automatic logic [15:0] gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  task automatic force_core_reset_values();
    force dut.core_status = '0;
    force dut.underrun_total_gray = '0;
    force dut.frame_total_gray = '0;
    force dut.stripe_epoch = 1'b0;
    force dut.underrun_base = '0;
    force dut.frame_base = '0;
  endtask

  // Late copies of the synchronizers' reset nets
  logic status_reset_late = 0;
  logic underruns_reset_late = 0;
  logic frames_reset_late = 0;

  always @(dut.u_regs.u_sync_status.reset_n)
    status_reset_late <= #(skew_ns) dut.u_regs.u_sync_status.reset_n;

  always @(dut.u_regs.u_sync_underruns.reset_n)
    underruns_reset_late <= #(skew_ns) dut.u_regs.u_sync_underruns.reset_n;

  always @(dut.u_regs.u_sync_frames.reset_n)
    frames_reset_late <= #(skew_ns) dut.u_regs.u_sync_frames.reset_n;

  // The bases that the counts subtract take the same clear late: when the count synchronizers' reset
  // net falls, each base keeps its value for skew_ns and then takes its reset value, so a read in that
  // time pairs a cleared total with the base of the stripe
  logic [15:0] underrun_base_kept;
  logic [15:0] frame_base_kept;

  always @(negedge dut.u_regs.u_sync_underruns.reset_n) begin
    if (skew_ns > 0.0) begin
      underrun_base_kept = dut.u_regs.underrun_base_held;
      frame_base_kept = dut.u_regs.frame_base_held;
      force dut.u_regs.underrun_base_held = underrun_base_kept;
      force dut.u_regs.frame_base_held = frame_base_kept;
      #(skew_ns);
      force dut.u_regs.underrun_base_held = '0;
      force dut.u_regs.frame_base_held = '0;
      release dut.u_regs.underrun_base_held;
      release dut.u_regs.frame_base_held;
    end
  end

  // Each force is repeated on every change because Verilator does not follow a forced expression when
  // it changes
  localparam int STATUS_WIDTH = $bits(core_status_t);
  localparam int PINS = 2 * (STATUS_WIDTH + 32);
  logic [PINS-1:0] late_pins;

  for (genvar i = 0; i < STATUS_WIDTH; i++) begin : g_status_late
    always @(status_reset_late) begin
      force dut.u_regs.u_sync_status.g_bit[i].u_stage1.RESET_B = status_reset_late;
      force dut.u_regs.u_sync_status.g_bit[i].u_stage2.RESET_B = status_reset_late;
    end

    assign late_pins[2*i] = dut.u_regs.u_sync_status.g_bit[i].u_stage1.RESET_B;
    assign late_pins[2*i + 1] = dut.u_regs.u_sync_status.g_bit[i].u_stage2.RESET_B;
  end

  for (genvar i = 0; i < 16; i++) begin : g_count_late
    always @(underruns_reset_late) begin
      force dut.u_regs.u_sync_underruns.g_bit[i].u_stage1.RESET_B = underruns_reset_late;
      force dut.u_regs.u_sync_underruns.g_bit[i].u_stage2.RESET_B = underruns_reset_late;
    end

    always @(frames_reset_late) begin
      force dut.u_regs.u_sync_frames.g_bit[i].u_stage1.RESET_B = frames_reset_late;
      force dut.u_regs.u_sync_frames.g_bit[i].u_stage2.RESET_B = frames_reset_late;
    end

    assign late_pins[2*STATUS_WIDTH + 2*i] = dut.u_regs.u_sync_underruns.g_bit[i].u_stage1.RESET_B;
    assign late_pins[2*STATUS_WIDTH + 2*i + 1] = dut.u_regs.u_sync_underruns.g_bit[i].u_stage2.RESET_B;
    assign late_pins[2*STATUS_WIDTH + 32 + 2*i] = dut.u_regs.u_sync_frames.g_bit[i].u_stage1.RESET_B;
    assign late_pins[2*STATUS_WIDTH + 32 + 2*i + 1] = dut.u_regs.u_sync_frames.g_bit[i].u_stage2.RESET_B;
  end

  // Results, one error line for each check and run
  task automatic fail(input int check, input string message);
    string line;
    line = $sformatf("%s, shift %0d, %0.3f ns: %s", FALL_NAME[fall], shift, $realtime, message);
    total_failures++;
    if (run_failed[check])
      return;
    run_failed[check] = 1;
    failed_runs[check][fall]++;
    if (first_error[check][fall] == "")
      first_error[check][fall] = line;
    error_lines++;
    if (error_lines <= 40)
      $display("ERROR %s", line);
  endtask

  // pclk edge of a time, counted from the fall: 1 is the first edge after it, 0 the last one before it
  function automatic string edge_from_fall(input real edge_time);
    if (!fallen)
      return "before the fall";
    return $sformatf("%0d from the fall", int'($ceil((edge_time - fall_time) / PCLK_PERIOD)));
  endfunction

  // irq after every pclk edge, reported once a run
  int irq_high_edges;
  string irq_first_edge;

  always @(posedge pclk) begin
    real edge_time;
    edge_time = $realtime;
    #(DRIVE_DELAY / 2.0);
    if (irq_watch && irq !== 1'b0) begin
      if (irq_high_edges == 0)
        irq_first_edge = edge_from_fall(edge_time);
      irq_high_edges++;
    end
  end

  // APB3 transfer from DRIVE_DELAY after a pclk edge, ending DRIVE_DELAY after the edge that completes
  // it; a transfer may follow at once. first_edge returns the time of the edge that ends the first
  // access cycle. The completer is sampled in mid-cycle, clear of its rising-edge outputs.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output real first_edge);
    int wait_states;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? write_data : '0;
    apb_psel = 1;
    apb_penable = 0;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_penable = 1;
    wait_states = 0;
    @(negedge pclk);
    if (apb_pready !== 1'b0)
      fail(TRANSFERS, $sformatf("apb_pready %b in the first access cycle at 0x%03h", apb_pready, address));
    @(posedge pclk);
    first_edge = $realtime;
    @(negedge pclk);
    while (apb_pready !== 1'b1 && wait_states < STALL_LIMIT) begin
      wait_states++;
      @(negedge pclk);
    end
    if (wait_states != 0)
      fail(TRANSFERS, $sformatf("%0d more wait states at 0x%03h", wait_states, address));
    if (apb_pslverr !== 1'b0)
      fail(TRANSFERS, $sformatf("apb_pslverr %b at 0x%03h", apb_pslverr, address));
    read_data = apb_prdata;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pwdata = '0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    real first_edge;
    transfer(1, address, data, unused, first_edge);
  endtask

  task automatic expect_register(input int check, input logic [11:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    real first_edge;
    transfer(0, address, 0, data, first_edge);
    if (data !== expected)
      fail(check, $sformatf("%s read 0x%08h, expected 0x%08h", what, data, expected));
  endtask

  task automatic wait_pclk(input int edges);
    repeat (edges) @(posedge pclk);
    #(DRIVE_DELAY);
  endtask

  // A read around the fall, which may still show the value from before the reset until CLEAR_EDGE
  task automatic read_around_fall(input int check, input logic [11:0] address, input logic [31:0] held,
                                  input string name);
    logic [31:0] data;
    real first_edge;
    int edge_number;
    transfer(0, address, 0, data, first_edge);
    edge_number = fallen ? int'($ceil((first_edge - fall_time) / PCLK_PERIOD)) : -1;
    if (data !== held && data !== 0)
      fail(check, $sformatf("%s read 0x%08h, first access cycle ending at pclk edge %s, expected %s", name,
                            data, edge_from_fall(first_edge), held == 0 ? "0" : $sformatf("0x%08h or 0", held)));
    else if (fallen && edge_number >= CLEAR_EDGE && data !== 0)
      fail(check, $sformatf("%s read 0x%08h, first access cycle ending at pclk edge %s, expected 0", name,
                            data, edge_from_fall(first_edge)));
  endtask

  task automatic read_in_order(input int index);
    case (index % 4)
      0: read_around_fall(UNDERRUNS, ADDRESS_UNDERRUNS, UNDERRUNS_BEFORE, "UNDERRUNS");
      1: read_around_fall(FRAMES, ADDRESS_FRAMES, FRAMES_BEFORE, "FRAMES");
      2: read_around_fall(STATUS, ADDRESS_STATUS, UNDERRUN_BIT, "STATUS");
      default: read_around_fall(IRQ_STATUS, ADDRESS_IRQ_STATUS, 0, "IRQ_STATUS");
    endcase
  endtask

  // The core's clear at the fall of rst_n, with its outputs at their reset values
  task automatic core_reset_fall();
    rst_n = 0;
    force_core_reset_values();
    fall_time = $realtime;
    fallen = 1;
  endtask

  // Synchronizer pins against the late copy: still high half the skew after their reset net falls, low
  // just after the skew
  task automatic check_late_pins();
    wait (dut.u_regs.u_sync_underruns.reset_n === 1'b0);
    if (skew_ns > 0.0) begin
      #(skew_ns / 2.0);
      if (late_pins !== '1)
        fail(SKEW, $sformatf("RESET_B pins %h at %0.3f ns after their reset net fell, expected all high",
                             late_pins, skew_ns / 2.0));
      #(skew_ns / 2.0);
    end
    #0.05;
    if (late_pins !== '0)
      fail(SKEW, $sformatf("RESET_B pins %h at %0.3f ns after their reset net fell, expected all low",
                           late_pins, skew_ns + 0.05));
  endtask

  // One run: both resets, the underrun status raised and its interrupt cleared, then rst_n falls at
  // the given point while the registers are read back to back, starting shift cycles late
  task automatic run();
    foreach (run_failed[i])
      run_failed[i] = 0;

    // Resets
    rst_n = 0;
    presetn = 0;
    force_core_reset_values();
    fallen = 0;
    wait_pclk(3);
    presetn = 1;
    rst_n = 1;
    wait_pclk(6);

    // A stripe in progress: bases taken at its start, then underruns
    write_register(ADDRESS_IRQ_ENABLE, UNDERRUN_BIT);
    force dut.underrun_base = UNDERRUN_BASE;
    force dut.frame_base = FRAME_BASE;
    force dut.underrun_total_gray = gray(UNDERRUN_TOTAL);
    force dut.frame_total_gray = gray(FRAME_TOTAL);
    wait_pclk(2);
    force dut.stripe_epoch = 1'b1;
    wait_pclk(6);
    expect_register(SETUP, ADDRESS_UNDERRUNS, UNDERRUNS_BEFORE, "UNDERRUNS before the reset");
    expect_register(SETUP, ADDRESS_FRAMES, FRAMES_BEFORE, "FRAMES before the reset");
    force dut.core_status = core_status_t'(UNDERRUN_BIT);
    wait_pclk(6);
    if (irq !== 1'b1)
      fail(SETUP, $sformatf("irq %b with IRQ_STATUS.UNDERRUN enabled", irq));
    expect_register(SETUP, ADDRESS_IRQ_STATUS, UNDERRUN_BIT, "IRQ_STATUS after STATUS.UNDERRUN rose");
    expect_register(SETUP, ADDRESS_STATUS, UNDERRUN_BIT, "STATUS");

    // Interrupt cleared, STATUS.UNDERRUN stays
    write_register(ADDRESS_IRQ_STATUS, UNDERRUN_BIT);
    wait_pclk(1);
    if (irq !== 1'b0)
      fail(SETUP, $sformatf("irq %b after the IRQ_STATUS clear", irq));
    irq_high_edges = 0;
    irq_watch = 1;
    expect_register(SETUP, ADDRESS_IRQ_STATUS, 0, "IRQ_STATUS after its clear");
    expect_register(SETUP, ADDRESS_STATUS, UNDERRUN_BIT, "STATUS after the IRQ_STATUS clear");

    // rst_n falls FALL_EDGE edges on, the reads start shift edges on
    @(posedge pclk);
    fork
      begin
        #(FALL_EDGE * PCLK_PERIOD + FALL_OFFSET[fall]);
        core_reset_fall();
        check_late_pins();
      end
      begin
        #(DRIVE_DELAY);
        if (shift > 0)
          wait_pclk(shift);
        for (int index = 0; index < READS; index++)
          read_in_order(index);
      end
    join

    // Release, then every register once more after the core is out of reset
    wait_pclk(3);
    rst_n = 1;
    wait_pclk(8);
    for (int index = 0; index < 4; index++)
      read_in_order(index);
    wait_pclk(4);
    irq_watch = 0;
    if (irq_high_edges > 0)
      fail(IRQ, $sformatf("irq high after %0d pclk edges, the first edge %s", irq_high_edges, irq_first_edge));
  endtask

  initial begin
    void'($value$plusargs("skew_ns=%f", skew_ns));
    $display("core reset skew: synchronizer clear %0.3f ns late, clk_f period %0.3f ns", skew_ns, period_ns);
    for (int check = 0; check < CHECKS; check++)
      for (int point = 0; point < FALLS; point++)
        failed_runs[check][point] = 0;

    for (fall = 0; fall < FALLS; fall++)
      for (shift = 0; shift < SHIFTS; shift++)
        run();

    for (int point = 0; point < FALLS; point++)
      for (int check = 0; check < CHECKS; check++) begin
        if (failed_runs[check][point] == 0)
          $display("PASS %s, %s: %0d runs", FALL_NAME[point], CHECK_NAME[check], SHIFTS);
        else begin
          $display("FAIL %s, %s: %0d of %0d runs", FALL_NAME[point], CHECK_NAME[check],
                   failed_runs[check][point], SHIFTS);
          $display("  first: %s", first_error[check][point]);
        end
      end
    if (total_failures == 0)
      $display("CORE RESET SKEW PASS");
    else
      $display("CORE RESET SKEW FAIL: %0d errors", total_failures);
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("CORE RESET SKEW FAIL: watchdog");
    $finish;
  end

endmodule
