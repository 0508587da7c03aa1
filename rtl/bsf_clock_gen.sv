// Clock generation, phase outputs and reset synchronizers.
// Two root divider flops on clk_f make clk_h and clk_q, which rise only together with clk_f and first
// rise two clk_f cycles after the edge that first samples phase_sync high after reset. Replica dividers on
// the clk_f tree run in step with them and give the phase outputs and the packer's capture phase, and no
// clk_f logic ever reads a root divider. Every clock passes a scan mux, and every reset has its own
// synchronizer.

module bsf_clock_gen (
  input  logic clk_f,
  input  logic pclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic presetn,
  input  logic phase_sync,
  output logic clk_f_tree,
  output logic clk_h,
  output logic clk_q,
  output logic pclk_tree,
  output logic clk_f_reset_n,
  output logic clk_h_reset_n,
  output logic clk_q_reset_n,
  output logic pclk_reset_n,
  output logic pclk_core_reset_n,
  output logic pclk_core_clear_n,
  output logic bm_phase,
  output logic stg_phase,
  output logic dfl_phase,
  output logic capture_phase,
  output logic capture_phase_next
);

  logic phase_sync_sampled;
  logic divider_run;
  logic divider_h;
  logic divider_q;
  logic divider_run_next;
  logic divider_h_next;
  logic divider_q_next;
  logic replica_run;
  logic replica_h;
  logic replica_q;
  logic replica_run_next;
  logic replica_h_next;
  logic replica_q_next;
  logic clk_h_phase;
  logic clk_q_phase;

  // Port clocks
  bsf_clock_mux u_mux_f (
    .clk_functional(clk_f),
    .clk_scan      (scan_clk),
    .scan_mode     (scan_mode),
    .clk_out       (clk_f_tree)
  );

  bsf_clock_mux u_mux_p (
    .clk_functional(pclk),
    .clk_scan      (scan_clk),
    .scan_mode     (scan_mode),
    .clk_out       (pclk_tree)
  );

  bsf_reset_sync u_reset_f (
    .clk        (clk_f_tree),
    .reset_in_n (rst_n),
    .scan_mode  (scan_mode),
    .reset_out_n(clk_f_reset_n)
  );

  // The root flops are clocked well ahead of the clk_f leaves, so phase_sync is sampled at a leaf first
  always_ff @(posedge clk_f_tree or negedge clk_f_reset_n) begin
    if (!clk_f_reset_n) begin
      phase_sync_sampled <= 1'b0;
    end else begin
      phase_sync_sampled <= phase_sync;
    end
  end

  // Root dividers, kit flops so that synthesis never merges them with their replicas
  assign divider_run_next = divider_run | phase_sync_sampled;
  assign divider_h_next = divider_run & ~divider_h;
  assign divider_q_next = divider_run & (divider_q ^ ~divider_h);

  sg13g2_dfrbpq_1 u_divider_run (
    .CLK    (clk_f_tree),
    .RESET_B(clk_f_reset_n),
    .D      (divider_run_next),
    .Q      (divider_run)
  );

  sg13g2_dfrbpq_1 u_divider_h (
    .CLK    (clk_f_tree),
    .RESET_B(clk_f_reset_n),
    .D      (divider_h_next),
    .Q      (divider_h)
  );

  sg13g2_dfrbpq_1 u_divider_q (
    .CLK    (clk_f_tree),
    .RESET_B(clk_f_reset_n),
    .D      (divider_q_next),
    .Q      (divider_q)
  );

  bsf_clock_mux u_mux_h (
    .clk_functional(divider_h),
    .clk_scan      (scan_clk),
    .scan_mode     (scan_mode),
    .clk_out       (clk_h)
  );

  bsf_clock_mux u_mux_q (
    .clk_functional(divider_q),
    .clk_scan      (scan_clk),
    .scan_mode     (scan_mode),
    .clk_out       (clk_q)
  );

  // Replica dividers on the clk_f tree
  assign replica_run_next = replica_run | phase_sync_sampled;
  assign replica_h_next = replica_run & ~replica_h;
  assign replica_q_next = replica_run & (replica_q ^ ~replica_h);

  always_ff @(posedge clk_f_tree or negedge clk_f_reset_n) begin
    if (!clk_f_reset_n) begin
      replica_run <= 1'b0;
      replica_h <= 1'b0;
      replica_q <= 1'b0;
    end else begin
      replica_run <= replica_run_next;
      replica_h <= replica_h_next;
      replica_q <= replica_q_next;
    end
  end

  // Phase outputs lead their divided clock by one clk_f cycle, so a neighbour that registers them on
  // clk_f holds exactly our clk_h and clk_q levels.
  always_ff @(posedge clk_f_tree or negedge clk_f_reset_n) begin
    if (!clk_f_reset_n) begin
      clk_h_phase <= 1'b0;
      clk_q_phase <= 1'b0;
    end else begin
      clk_h_phase <= replica_run_next & ~replica_h_next;
      clk_q_phase <= replica_run_next & (replica_q_next ^ ~replica_h_next);
    end
  end

  assign bm_phase = clk_h_phase;
  assign stg_phase = clk_q_phase;
  assign dfl_phase = clk_q_phase;
  assign capture_phase = replica_h;
  // The packer keeps a copy of capture_phase in a register of its own, beside the logic it selects
  assign capture_phase_next = replica_h_next;

  // Divided domains leave reset on their own second edge
  bsf_reset_sync u_reset_h (
    .clk        (clk_h),
    .reset_in_n (rst_n),
    .scan_mode  (scan_mode),
    .reset_out_n(clk_h_reset_n)
  );

  bsf_reset_sync u_reset_q (
    .clk        (clk_q),
    .reset_in_n (rst_n),
    .scan_mode  (scan_mode),
    .reset_out_n(clk_q_reset_n)
  );

  // APB reset and the core reset as seen by the commit handshake
  bsf_reset_sync u_reset_p (
    .clk        (pclk_tree),
    .reset_in_n (presetn),
    .scan_mode  (scan_mode),
    .reset_out_n(pclk_reset_n)
  );

  bsf_reset_sync u_reset_pc (
    .clk        (pclk_tree),
    .reset_in_n (rst_n),
    .scan_mode  (scan_mode),
    .reset_out_n(pclk_core_reset_n)
  );

  // The core reset again, asserted and released only at pclk edges, for the pclk copies of the core's
  // status and counts
  bsf_clear_sync u_clear_pc (
    .clk        (pclk_tree),
    .reset_in_n (pclk_core_reset_n),
    .scan_mode  (scan_mode),
    .reset_out_n(pclk_core_clear_n)
  );

endmodule
