`timescale 1ns/1ps

// Idle activity of a judith_bsf netlist: +mode=enabled (configured, committed and enabled, with no
// bitmap row and no stage sample) or +mode=reset (rst_n and presetn held low), dumped to +vcd=FILE
module judith_bsf_idle_tb;

  localparam realtime SETTLE_NS = 1000.0;
  localparam realtime WINDOW_NS = 2000.0;

  real period_ns = 5.682;
  logic rst_n = 0;
  logic presetn = 0;
  logic phase_sync = 0;
  logic scan_mode = 0;
  logic scan_en = 0;

  `include "judith_bsf_ports.svh"
  `include "bench_clocks.svh"

  string mode;
  string vcd_file;
  int config_file;
  string config_line;
  logic [47:0] config_word;
  int writes = 0;

  // One APB write with its wait state, driven away from the pclk edges
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = 1;
    apb_pwdata = data;
    apb_psel = 1;
    @(negedge pclk);
    apb_penable = 1;
    do begin
      @(negedge pclk);
    end while (!apb_pready);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    writes++;
  endtask

  initial begin
    if (!$value$plusargs("mode=%s", mode) || (mode != "enabled" && mode != "reset")) begin
      $display("IDLE FAIL: +mode=enabled or +mode=reset");
      $finish;
    end
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      $display("IDLE FAIL: no +vcd");
      $finish;
    end

    #200.0;
    if (mode == "enabled") begin
      // Release both resets, start the dividers and write the workload's configuration, which ends with
      // the enable and the commit
      rst_n = 1;
      presetn = 1;
      phase_sync = 1;
      #200.0;
      config_file = $fopen("tests/cases/workload/config.hex", "r");
      if (config_file == 0) begin
        $display("IDLE FAIL: no tests/cases/workload/config.hex");
        $finish;
      end
      while (!$feof(config_file)) begin
        if ($fgets(config_line, config_file) && $sscanf(config_line, "%h", config_word) == 1) begin
          apb_write(config_word[43:32], config_word[31:0]);
        end
      end
      $fclose(config_file);
    end

    #(SETTLE_NS);
    // bm_ready rises only once the enable has taken effect
    if (mode == "enabled" && bm_ready !== 1) begin
      $display("IDLE FAIL: the enable has not taken effect (bm_ready %b)", bm_ready);
      $finish;
    end
    // Down to the cells' pins, which is what the VCD reader of the power session annotates
    $dumpfile(vcd_file);
    $dumpvars(2, dut);
    #(WINDOW_NS);
    $dumpoff;
    $display("IDLE %s: %0d APB writes, window %0.1f to %0.1f ns, bm_ready %b, lnk_valid %b", mode, writes,
             $realtime - WINDOW_NS, $realtime, bm_ready, lnk_valid);
    $display("IDLE PASS");
    $finish;
  end

endmodule
