// Judith-BSF beamlet stream formatter, top level

module judith_bsf
  import bsf_pkg::*;
(
  input  logic         clk_f,
  input  logic         rst_n,
  input  logic         phase_sync,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [127:0] bm_data,
  input  logic         bm_valid,
  output logic         bm_ready,
  output logic         bm_phase,
  output logic [63:0]  lnk_data,
  output logic         lnk_valid,
  output logic         lnk_sof,
  input  logic [31:0]  stg_pos,
  input  logic         stg_valid,
  output logic         stg_phase,
  output logic [15:0]  dfl_track,
  output logic         dfl_valid,
  output logic         dfl_phase,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq
);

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
  logic capture_phase_next;

  config_h_t snapshot_h;
  config_q_t snapshot_q;
  config_h_t config_h;
  config_q_t config_q;
  logic config_request;
  logic config_reload;
  logic config_acknowledge;
  logic config_reload_done;
  logic config_apply_h;
  logic config_apply_q;

  stage_error_t stage_error;
  logic stripe_open;
  logic frame_toggle;
  core_status_t core_status;
  logic [15:0] underrun_total_gray;
  logic [15:0] frame_total_gray;
  logic stripe_epoch;
  logic [15:0] underrun_base;
  logic [15:0] frame_base;

  logic row_valid;
  logic [127:0] row_data;
  logic write_go;
  logic [9:0] write_row;
  logic slot_row;
  logic [5:0] error_fraction;
  logic row_written;
  logic [3:0][9:0] read_row;
  logic [3:0][8:0] even_address;
  read_window_t [3:0] read_window;
  logic [3:0] slot_underrun;
  logic [3:0] slot_stale;
  logic [3:0][31:0] lane_dose;
  logic skew_shift;
  logic skew_load;
  logic skew_clear;
  link_slot_t slot_tags;
  link_slot_t link_slot;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  bsf_clock_gen u_clock (
    .clk_f            (clk_f),
    .pclk             (pclk),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .rst_n            (rst_n),
    .presetn          (presetn),
    .phase_sync       (phase_sync),
    .clk_f_tree       (clk_f_tree),
    .clk_h            (clk_h),
    .clk_q            (clk_q),
    .pclk_tree        (pclk_tree),
    .clk_f_reset_n    (clk_f_reset_n),
    .clk_h_reset_n    (clk_h_reset_n),
    .clk_q_reset_n    (clk_q_reset_n),
    .pclk_reset_n     (pclk_reset_n),
    .pclk_core_reset_n(pclk_core_reset_n),
    .pclk_core_clear_n(pclk_core_clear_n),
    .bm_phase         (bm_phase),
    .stg_phase        (stg_phase),
    .dfl_phase        (dfl_phase),
    .capture_phase    (),
    .capture_phase_next(capture_phase_next)
  );

  // Register file and configuration commit
  bsf_apb_regs u_regs (
    .pclk               (pclk_tree),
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
    .request            (config_request),
    .reload             (config_reload),
    .acknowledge        (config_acknowledge),
    .reload_done        (config_reload_done),
    .core_status        (core_status),
    .underrun_total_gray(underrun_total_gray),
    .frame_total_gray   (frame_total_gray),
    .stripe_epoch       (stripe_epoch),
    .underrun_base      (underrun_base),
    .frame_base         (frame_base)
  );

  // One request for both domains, so both parts change at the same frame boundary
  bsf_config_port u_config (
    .clk_h        (clk_h),
    .clk_h_reset_n(clk_h_reset_n),
    .clk_q        (clk_q),
    .clk_q_reset_n(clk_q_reset_n),
    .test_enable  (scan_en),
    .request      (config_request),
    .reload       (config_reload),
    .snapshot_h   (snapshot_h),
    .snapshot_q   (snapshot_q),
    .apply_h      (config_apply_h),
    .apply_q      (config_apply_q),
    .acknowledge  (config_acknowledge),
    .reload_done  (config_reload_done),
    .config_h     (config_h),
    .config_q     (config_q)
  );

  // Stage error
  bsf_estimator u_estimator (
    .clk_q       (clk_q),
    .reset_n     (clk_q_reset_n),
    .config_q    (config_q),
    .stripe_open (stripe_open),
    .frame_toggle(frame_toggle),
    .config_apply(config_apply_q),
    .stg_pos     (stg_pos),
    .stg_valid   (stg_valid),
    .stage_error (stage_error),
    .dfl_track   (dfl_track),
    .dfl_valid   (dfl_valid)
  );

  // Bitmap input and stripe buffer
  bsf_bitmap_in u_bitmap (
    .clk_h           (clk_h),
    .clk_h_reset_n   (clk_h_reset_n),
    .test_enable     (scan_en),
    .bm_data         (bm_data),
    .bm_valid        (bm_valid),
    .bm_ready        (bm_ready),
    .stripe_open     (stripe_open),
    .stripe_rows     (config_h.stripe_rows),
    .write_go        (write_go),
    .row_valid       (row_valid),
    .row_data        (row_data)
  );

  bsf_stripe_buffer u_buffer (
    .clk_h           (clk_h),
    .clk_h_reset_n   (clk_h_reset_n),
    .test_enable     (scan_en),
    .stage_error     (stage_error),
    .enable          (config_h.enable),
    .offset          (config_h.offset),
    .start_margin    (config_h.start_margin),
    .back_margin     (config_h.back_margin),
    .config_apply_h  (config_apply_h),
    .frame_toggle    (frame_toggle),
    .status          (core_status),
    .row_valid       (row_valid),
    .write_go        (write_go),
    .write_row       (write_row),
    .stripe_open     (stripe_open),
    .slot_row        (slot_row),
    .error_fraction  (error_fraction),
    .row_written     (row_written),
    .read_row        (read_row),
    .even_address    (even_address),
    .read_window     (read_window),
    .slot_underrun   (slot_underrun),
    .slot_stale      (slot_stale),
    .skew_shift      (skew_shift),
    .skew_load       (skew_load),
    .skew_clear      (skew_clear),
    .slot_tags       (slot_tags)
  );

  // Groups of eight columns
  bsf_group u_group0 (
    .clk_h         (clk_h),
    .clk_h_reset_n (clk_h_reset_n),
    .slot_row      (slot_row),
    .error_fraction(error_fraction),
    .row_written   (row_written),
    .read_row      (read_row[0]),
    .even_address  (even_address[0]),
    .read_window   (read_window[0]),
    .slot_underrun (slot_underrun[0]),
    .slot_stale    (slot_stale[0]),
    .write_go      (write_go),
    .write_row     (write_row),
    .write_data    (row_data[31:0]),
    .lane_dose     (lane_dose[0])
  );

  bsf_group u_group1 (
    .clk_h         (clk_h),
    .clk_h_reset_n (clk_h_reset_n),
    .slot_row      (slot_row),
    .error_fraction(error_fraction),
    .row_written   (row_written),
    .read_row      (read_row[1]),
    .even_address  (even_address[1]),
    .read_window   (read_window[1]),
    .slot_underrun (slot_underrun[1]),
    .slot_stale    (slot_stale[1]),
    .write_go      (write_go),
    .write_row     (write_row),
    .write_data    (row_data[63:32]),
    .lane_dose     (lane_dose[1])
  );

  bsf_group u_group2 (
    .clk_h         (clk_h),
    .clk_h_reset_n (clk_h_reset_n),
    .slot_row      (slot_row),
    .error_fraction(error_fraction),
    .row_written   (row_written),
    .read_row      (read_row[2]),
    .even_address  (even_address[2]),
    .read_window   (read_window[2]),
    .slot_underrun (slot_underrun[2]),
    .slot_stale    (slot_stale[2]),
    .write_go      (write_go),
    .write_row     (write_row),
    .write_data    (row_data[95:64]),
    .lane_dose     (lane_dose[2])
  );

  bsf_group u_group3 (
    .clk_h         (clk_h),
    .clk_h_reset_n (clk_h_reset_n),
    .slot_row      (slot_row),
    .error_fraction(error_fraction),
    .row_written   (row_written),
    .read_row      (read_row[3]),
    .even_address  (even_address[3]),
    .read_window   (read_window[3]),
    .slot_underrun (slot_underrun[3]),
    .slot_stale    (slot_stale[3]),
    .write_go      (write_go),
    .write_row     (write_row),
    .write_data    (row_data[127:96]),
    .lane_dose     (lane_dose[3])
  );

  bsf_skew u_skew (
    .clk_h      (clk_h),
    .test_enable(scan_en),
    .shift      (skew_shift),
    .load       (skew_load),
    .clear      (skew_clear),
    .delay      (config_h.delay),
    .lane_dose  (lane_dose),
    .slot_in    (slot_tags),
    .slot_out   (link_slot)
  );

  // Link
  bsf_link_packer u_packer (
    .clk_h              (clk_h),
    .clk_h_reset_n      (clk_h_reset_n),
    .test_enable        (scan_en),
    .clk_f              (clk_f_tree),
    .clk_f_reset_n      (clk_f_reset_n),
    .slot               (link_slot),
    .stripe_open        (stripe_open),
    .capture_phase_next (capture_phase_next),
    .lnk_data           (lnk_data),
    .lnk_valid          (lnk_valid),
    .lnk_sof            (lnk_sof),
    .underrun_total_gray(underrun_total_gray),
    .frame_total_gray   (frame_total_gray),
    .stripe_epoch       (stripe_epoch),
    .underrun_base      (underrun_base),
    .frame_base         (frame_base)
  );

endmodule
