`timescale 1ns/1ps

// Reset behaviour, clock phase patterns and output edge alignment
module tb_port_monitor (
  input  logic        clk_f,
  input  logic        clk_h,
  input  logic        clk_q,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        bm_ready,
  input  logic        bm_phase,
  input  logic        stg_phase,
  input  logic        dfl_phase,
  input  logic [63:0] lnk_data,
  input  logic        lnk_valid,
  input  logic        lnk_sof,
  input  logic [15:0] dfl_track,
  input  logic        dfl_valid,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  input  logic        irq
);

  int errors = 0;

  // clk_f rising edges since time zero; values sampled at a falling edge
  // were launched by the rising edge numbered clk_f_edges
  longint clk_f_edges = 0;
  realtime clk_f_rise_time = -1;
  realtime pclk_rise_time = -1;
  realtime rst_n_fall_time = -1;
  realtime presetn_fall_time = -1;

  // Phase pattern state
  bit running = 0;
  int phase_index = 0;
  longint first_phase_edge = -1;
  int phase_starts = 0;

  logic clk_h_rose = 0;
  logic clk_q_rose = 0;
  logic previous_clk_h = 0;
  logic previous_clk_q = 0;
  logic bm_ready_previous = 0;
  logic [16:0] deflector_previous = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns ports: %s", $realtime, message);
  endtask

  always @(posedge clk_f) begin
    clk_f_edges++;
    clk_f_rise_time = $realtime;
  end

  always @(posedge pclk)
    pclk_rise_time = $realtime;

  always @(negedge rst_n)
    rst_n_fall_time = $realtime;

  always @(negedge presetn)
    presetn_fall_time = $realtime;

  // Every output of the core domains changes on a clk_f rising edge
  task automatic check_core_edge(input string name);
    if (rst_n_fall_time < 0)
      return;
    if ($realtime != clk_f_rise_time && $realtime != rst_n_fall_time)
      report($sformatf("%s changed off a clk_f rising edge", name));
  endtask

  always @(bm_ready) check_core_edge("bm_ready");
  always @(bm_phase) check_core_edge("bm_phase");
  always @(stg_phase) check_core_edge("stg_phase");
  always @(dfl_phase) check_core_edge("dfl_phase");
  always @(lnk_data) check_core_edge("lnk_data");
  always @(lnk_valid) check_core_edge("lnk_valid");
  always @(lnk_sof) check_core_edge("lnk_sof");
  always @(dfl_track) check_core_edge("dfl_track");
  always @(dfl_valid) check_core_edge("dfl_valid");

  // APB outputs are held at 0 while presetn is low
  always @(negedge pclk)
    if (!presetn && (apb_pready || apb_pslverr || apb_prdata != 0 || irq))
      report($sformatf("APB outputs during presetn: pready %0d pslverr %0d prdata %08h irq %0d",
                       apb_pready, apb_pslverr, apb_prdata, irq));

  // APB outputs change on a pclk rising edge
  task automatic check_apb_edge(input string name);
    if (presetn_fall_time < 0)
      return;
    if ($realtime != pclk_rise_time && $realtime != presetn_fall_time)
      report($sformatf("%s changed off a pclk rising edge", name));
  endtask

  always @(apb_prdata) check_apb_edge("apb_prdata");
  always @(apb_pready) check_apb_edge("apb_pready");
  always @(apb_pslverr) check_apb_edge("apb_pslverr");
  always @(irq) check_apb_edge("irq");

  always @(negedge clk_f) begin
    // divided clocks of the neighbour model, seen on this cycle's rising edge
    clk_h_rose = clk_h && !previous_clk_h;
    clk_q_rose = clk_q && !previous_clk_q;
    previous_clk_h = clk_h;
    previous_clk_q = clk_q;

    if (rst_n_fall_time < 0)
      running = 0;
    else if (!rst_n) begin
      if (bm_ready)
        report("bm_ready high during rst_n");
      if (lnk_valid)
        report("lnk_valid high during rst_n");
      if (dfl_valid || dfl_track != 0)
        report("deflector outputs not 0 during rst_n");
      if (lnk_sof || lnk_data != 0)
        report("lnk_sof or lnk_data not 0 during rst_n");
      if (bm_phase || stg_phase || dfl_phase)
        report("phase output high during rst_n");
      running = 0;
    end
    else if (!running) begin
      if (!bm_phase && (stg_phase || dfl_phase))
        report($sformatf("stg_phase %0d dfl_phase %0d before the first bm_phase", stg_phase, dfl_phase));
      if (bm_phase) begin
        running = 1;
        phase_index = 0;
        first_phase_edge = clk_f_edges;
        phase_starts++;
      end
    end
    else
      phase_index = (phase_index + 1) % 4;

    // clk_h rises only with clk_f, and clk_q only with clk_h
    if (running) begin
      if (bm_phase != (phase_index % 2 == 0))
        report($sformatf("bm_phase %0d in phase %0d of the clk_q period", bm_phase, phase_index));
      if (stg_phase != (phase_index < 2))
        report($sformatf("stg_phase %0d in phase %0d of the clk_q period", stg_phase, phase_index));
      if (dfl_phase != stg_phase)
        report("dfl_phase differs from stg_phase");
    end

    // clk_h and clk_q outputs move only on their own clock's edges
    if (bm_ready != bm_ready_previous && !clk_h_rose && rst_n && rst_n_fall_time >= 0)
      report("bm_ready changed without a clk_h rising edge");
    if ({dfl_valid, dfl_track} != deflector_previous && !clk_q_rose && rst_n && rst_n_fall_time >= 0)
      report("deflector outputs changed without a clk_q rising edge");
    bm_ready_previous = bm_ready;
    deflector_previous = {dfl_valid, dfl_track};
  end

endmodule
