// Mutant "u_config.reload_done never reset" against the configuration port and register file as written

// A core register's level on its way into a pclk synchronizer. A change close to a pclk edge may be taken by
// the first stage at that edge or at the next, so the first stage keeps its value for one edge whenever late
// is high. Each crossing has its own late input, which both copies share.
module reload_done_mutant_crossing (
  input  logic pclk,
  input  logic reset_n,
  input  logic value,
  input  logic late,
  output logic seen
);

  logic value_at_edge;

  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      value_at_edge <= 1'b0;
    end else begin
      value_at_edge <= value;
    end
  end

  assign seen = late ? value_at_edge : value;

endmodule

// One register file and one configuration port, wired as in judith_bsf, each acknowledge and reload_done
// passing its own crossing
module reload_done_mutant_copy
  import bsf_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk_h,
  input  logic         clk_q,
  input  logic         pclk,
  input  logic         clk_h_reset_n,
  input  logic         clk_q_reset_n,
  input  logic         pclk_reset_n,
  input  logic         pclk_core_reset_n,
  input  logic         pclk_core_clear_n,
  input  logic         scan_en,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  core_status_t core_status,
  input  logic [15:0]  underrun_total_gray,
  input  logic [15:0]  frame_total_gray,
  input  logic         stripe_epoch,
  input  logic [15:0]  underrun_base,
  input  logic [15:0]  frame_base,
  input  logic         apply_h,
  input  logic         apply_q,
  input  logic         acknowledge_late,
  input  logic         reload_done_late,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,
  output config_h_t    config_h,
  output config_q_t    config_q
);

  config_h_t snapshot_h;
  config_q_t snapshot_q;
  logic request;
  logic reload;
  logic acknowledge;
  logic reload_done;
  logic acknowledge_seen;
  logic reload_done_seen;

  bsf_apb_regs u_regs (
    .pclk               (pclk),
    .reset_n            (pclk_reset_n),
    .core_reset_n       (pclk_core_reset_n),
    .core_clear_n       (pclk_core_clear_n),
    .test_enable        (scan_en),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .irq                (irq),
    .snapshot_h         (snapshot_h),
    .snapshot_q         (snapshot_q),
    .request            (request),
    .reload             (reload),
    .acknowledge        (acknowledge_seen),
    .reload_done        (reload_done_seen),
    .core_status        (core_status),
    .underrun_total_gray(underrun_total_gray),
    .frame_total_gray   (frame_total_gray),
    .stripe_epoch       (stripe_epoch),
    .underrun_base      (underrun_base),
    .frame_base         (frame_base)
  );

  reload_done_mutant_crossing u_cross_acknowledge (
    .pclk   (pclk),
    .reset_n(pclk_core_reset_n),
    .value  (acknowledge),
    .late   (acknowledge_late),
    .seen   (acknowledge_seen)
  );

  reload_done_mutant_crossing u_cross_reload_done (
    .pclk   (pclk),
    .reset_n(pclk_core_reset_n),
    .value  (reload_done),
    .late   (reload_done_late),
    .seen   (reload_done_seen)
  );

  if (MUTANT) begin : g_config
    bsf_config_port_mutant u_config (
      .clk_h        (clk_h),
      .clk_h_reset_n(clk_h_reset_n),
      .clk_q        (clk_q),
      .clk_q_reset_n(clk_q_reset_n),
      .test_enable  (scan_en),
      .request      (request),
      .reload       (reload),
      .snapshot_h   (snapshot_h),
      .snapshot_q   (snapshot_q),
      .apply_h      (apply_h),
      .apply_q      (apply_q),
      .acknowledge  (acknowledge),
      .reload_done  (reload_done),
      .config_h     (config_h),
      .config_q     (config_q)
    );
  end else begin : g_config
    bsf_config_port u_config (
      .clk_h        (clk_h),
      .clk_h_reset_n(clk_h_reset_n),
      .clk_q        (clk_q),
      .clk_q_reset_n(clk_q_reset_n),
      .test_enable  (scan_en),
      .request      (request),
      .reload       (reload),
      .snapshot_h   (snapshot_h),
      .snapshot_q   (snapshot_q),
      .apply_h      (apply_h),
      .apply_q      (apply_q),
      .acknowledge  (acknowledge),
      .reload_done  (reload_done),
      .config_h     (config_h),
      .config_q     (config_q)
    );
  end

endmodule

// Both copies take the same free inputs and share the reset synchronizers of bsf_clock_gen, which the
// mutant does not touch. clk_h, clk_q and pclk are free in every step, so any order of their edges is
// covered, and so are any assertion and release of rst_n and presetn and any scan_mode and scan_en. The
// task control proves that COMMIT's busy bit and the request and reload registers are equal in every
// step. The task outputs assumes that, and proves every output and every other register pair equal by
// k-induction.
module reload_done_mutant_env
  import bsf_pkg::*;
(
  input logic         clk_h,
  input logic         clk_q,
  input logic         pclk,
  input logic         rst_n,
  input logic         separate_rst_n,
  input logic         presetn,
  input logic         scan_mode,
  input logic         scan_en,
  input logic [11:0]  apb_paddr,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [31:0]  apb_pwdata,
  input core_status_t core_status,
  input logic [15:0]  underrun_total_gray,
  input logic [15:0]  frame_total_gray,
  input logic         stripe_epoch,
  input logic [15:0]  underrun_base,
  input logic [15:0]  frame_base,
  input logic         apply_h,
  input logic         apply_q,
  input logic         acknowledge_late,
  input logic         reload_done_late
);

  logic clk_h_reset_n;
  logic clk_q_reset_n;
  logic pclk_reset_n;
  logic pclk_core_reset_n;
  logic pclk_core_clear_n;

  logic [31:0] design_prdata;
  logic        design_pready;
  logic        design_pslverr;
  logic        design_irq;
  config_h_t   design_config_h;
  config_q_t   design_config_q;

  logic [31:0] mutant_prdata;
  logic        mutant_pready;
  logic        mutant_pslverr;
  logic        mutant_irq;
  config_h_t   mutant_config_h;
  config_q_t   mutant_config_q;

  // Reset synchronizers as in bsf_clock_gen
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

  bsf_reset_sync u_reset_p (
    .clk        (pclk),
    .reset_in_n (presetn),
    .scan_mode  (scan_mode),
    .reset_out_n(pclk_reset_n)
  );

  // SEPARATE_RESETS gives the pclk side of the handshake a reset of its own, and the check must then fail
`ifdef SEPARATE_RESETS
  wire pclk_core_reset_in_n = separate_rst_n;
`else
  wire pclk_core_reset_in_n = rst_n;
`endif
  bsf_reset_sync u_reset_pc (
    .clk        (pclk),
    .reset_in_n (pclk_core_reset_in_n),
    .scan_mode  (scan_mode),
    .reset_out_n(pclk_core_reset_n)
  );

  bsf_clear_sync u_clear_pc (
    .clk        (pclk),
    .reset_in_n (pclk_core_reset_n),
    .scan_mode  (scan_mode),
    .reset_out_n(pclk_core_clear_n)
  );

  reload_done_mutant_copy #(
    .MUTANT(1'b0)
  ) u_design (
    .clk_h              (clk_h),
    .clk_q              (clk_q),
    .pclk               (pclk),
    .clk_h_reset_n      (clk_h_reset_n),
    .clk_q_reset_n      (clk_q_reset_n),
    .pclk_reset_n       (pclk_reset_n),
    .pclk_core_reset_n  (pclk_core_reset_n),
    .pclk_core_clear_n  (pclk_core_clear_n),
    .scan_en            (scan_en),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .core_status        (core_status),
    .underrun_total_gray(underrun_total_gray),
    .frame_total_gray   (frame_total_gray),
    .stripe_epoch       (stripe_epoch),
    .underrun_base      (underrun_base),
    .frame_base         (frame_base),
    .apply_h            (apply_h),
    .apply_q            (apply_q),
    .acknowledge_late   (acknowledge_late),
    .reload_done_late   (reload_done_late),
    .apb_prdata         (design_prdata),
    .apb_pready         (design_pready),
    .apb_pslverr        (design_pslverr),
    .irq                (design_irq),
    .config_h           (design_config_h),
    .config_q           (design_config_q)
  );

  reload_done_mutant_copy #(
    .MUTANT(1'b1)
  ) u_mutant (
    .clk_h              (clk_h),
    .clk_q              (clk_q),
    .pclk               (pclk),
    .clk_h_reset_n      (clk_h_reset_n),
    .clk_q_reset_n      (clk_q_reset_n),
    .pclk_reset_n       (pclk_reset_n),
    .pclk_core_reset_n  (pclk_core_reset_n),
    .pclk_core_clear_n  (pclk_core_clear_n),
    .scan_en            (scan_en),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .core_status        (core_status),
    .underrun_total_gray(underrun_total_gray),
    .frame_total_gray   (frame_total_gray),
    .stripe_epoch       (stripe_epoch),
    .underrun_base      (underrun_base),
    .frame_base         (frame_base),
    .apply_h            (apply_h),
    .apply_q            (apply_q),
    .acknowledge_late   (acknowledge_late),
    .reload_done_late   (reload_done_late),
    .apb_prdata         (mutant_prdata),
    .apb_pready         (mutant_pready),
    .apb_pslverr        (mutant_pslverr),
    .irq                (mutant_irq),
    .config_h           (mutant_config_h),
    .config_q           (mutant_config_q)
  );

  // Every check compares these between the copies
`define SAME(path) (u_design.path == u_mutant.path)

`ifdef CONTROL
  always_comb begin
    assert (`SAME(u_regs.commit_busy));
    assert (`SAME(u_regs.request));
    assert (`SAME(u_regs.reload));
  end
`elsif DIFFERENCE
  // The mutant's reload_done must reach the register file, so this fails
  always_comb begin
    assert (`SAME(u_regs.reload_done_synced));
  end
`else
`ifndef SEPARATE_RESETS
  // Proved by the task control
  always_comb begin
    assume (`SAME(u_regs.commit_busy));
    assume (`SAME(u_regs.request));
    assume (`SAME(u_regs.reload));
  end

  // Register pairs, all but reload_done and its synchronizer
  always_comb begin
    assert (`SAME(u_regs.apb_pready));
    assert (`SAME(u_regs.apb_pslverr));
    assert (`SAME(u_regs.apb_prdata));
    assert (`SAME(u_regs.enable));
    assert (`SAME(u_regs.irq_enable));
    assert (`SAME(u_regs.irq_status));
    assert (`SAME(u_regs.irq));
    assert (`SAME(u_regs.stripe_start));
    assert (`SAME(u_regs.step));
    assert (`SAME(u_regs.row_pitch));
    assert (`SAME(u_regs.rows_per_count));
    assert (`SAME(u_regs.gain_p));
    assert (`SAME(u_regs.gain_i));
    assert (`SAME(u_regs.start_margin));
    assert (`SAME(u_regs.back_margin));
    assert (`SAME(u_regs.stripe_rows));
    assert (`SAME(u_regs.offset));
    assert (`SAME(u_regs.delay));
    assert (`SAME(u_regs.snapshot_h));
    assert (`SAME(u_regs.snapshot_q));
    assert (`SAME(u_regs.status_previous));
    assert (`SAME(u_regs.epoch_seen));
    assert (`SAME(u_regs.underrun_total_held));
    assert (`SAME(u_regs.frame_total_held));
    assert (`SAME(u_regs.underrun_base_held));
    assert (`SAME(u_regs.frame_base_held));
    assert (`SAME(u_regs.acknowledge_synced));
    assert (`SAME(u_regs.u_sync_acknowledge.g_bit[0].stage1));
    assert (`SAME(u_regs.status_synced));
    assert (`SAME(u_regs.underrun_gray_synced));
    assert (`SAME(u_regs.frame_gray_synced));
    assert (`SAME(u_regs.epoch_synced));
    assert (`SAME(u_regs.u_sync_epoch.g_bit[0].stage1));
    assert (`SAME(u_cross_acknowledge.value_at_edge));
    assert (`SAME(g_config.u_config.acknowledge));
    assert (`SAME(g_config.u_config.request_synced));
    assert (`SAME(g_config.u_config.u_sync_request.g_bit[0].stage1));
    assert (`SAME(g_config.u_config.pending_h));
    assert (`SAME(g_config.u_config.pending_q));
    assert (`SAME(g_config.u_config.config_h));
    assert (`SAME(g_config.u_config.staged_q));
    assert (`SAME(g_config.u_config.config_q));
  end

  for (genvar i = 0; i < $bits(core_status_t); i++) begin : g_status
    always_comb begin
      assert (`SAME(u_regs.u_sync_status.g_bit[i].stage1));
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_counts
    always_comb begin
      assert (`SAME(u_regs.u_sync_underruns.g_bit[i].stage1));
      assert (`SAME(u_regs.u_sync_frames.g_bit[i].stage1));
    end
  end
`endif

  // Outputs
  always_comb begin
    assert (design_prdata == mutant_prdata);
    assert (design_pready == mutant_pready);
    assert (design_pslverr == mutant_pslverr);
    assert (design_irq == mutant_irq);
    assert (design_config_h == mutant_config_h);
    assert (design_config_q == mutant_config_q);
  end
`endif
`undef SAME

endmodule
