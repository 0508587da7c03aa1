// Configuration receiver of the core, one for both divided domains.
// The four-phase request from pclk is synchronized into clk_q alone, and its rising edge loads the whole
// snapshot into pending copies on clk_q and raises the acknowledge. The clk_h part runs from its pending
// copy whenever the clk_h side applies, and the clk_q part is staged on clk_h at that same apply, then
// runs from the stage at the next clk_q apply. A load between the two applies of one frame boundary
// therefore waits for the next boundary in both domains. After a core reset reload_done stays low, which
// asks the pclk side for a reload, until a load arrives, and a reload passes through the reload mask.

module bsf_config_port
  import bsf_pkg::*;
(
  input  logic      clk_h,
  input  logic      clk_h_reset_n,
  input  logic      clk_q,
  input  logic      clk_q_reset_n,
  input  logic      test_enable,
  input  logic      request,
  input  logic      reload,
  input  config_h_t snapshot_h,
  input  config_q_t snapshot_q,
  input  logic      apply_h,
  input  logic      apply_q,
  output logic      acknowledge,
  output logic      reload_done,
  output config_h_t config_h,
  output config_q_t config_q
);

  logic request_synced;
  logic load;
  config_h_t pending_h;
  config_q_t pending_q;
  config_q_t staged_q;

  bsf_sync2 u_sync_request (
    .clk     (clk_q),
    .reset_n (clk_q_reset_n),
    .data_in (request),
    .data_out(request_synced)
  );

  assign load = request_synced && !acknowledge;

  // Handshake
  always_ff @(posedge clk_q or negedge clk_q_reset_n) begin
    if (!clk_q_reset_n) begin
      acknowledge <= 1'b0;
      reload_done <= 1'b0;
    end else begin
      acknowledge <= request_synced;
      if (load) begin
        reload_done <= 1'b1;
      end
    end
  end

  // Every configuration register is clocked only when it loads, through one
  // gate for every eight flops
  // The snapshot is held stable by the handshake while the request is high
  for (genvar i = 0; i < ($bits(config_h_t) + 7) / 8; i++) begin : g_pending_h_gate
    localparam int LOW = 8 * i;
    localparam int WIDTH = ($bits(config_h_t) - LOW < 8) ? $bits(config_h_t) - LOW : 8;
    config_h_t load_value;
    logic clk_gated;

    assign load_value = reload ? (snapshot_h & CONFIG_H_RELOAD_MASK) : snapshot_h;

    bsf_clock_gate u_gate (
      .clk        (clk_q),
      .enable     (load || !clk_q_reset_n),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated or negedge clk_q_reset_n) begin
      if (!clk_q_reset_n) begin
        pending_h[LOW +: WIDTH] <= CONFIG_H_DEFAULT[LOW +: WIDTH];
      end else begin
        pending_h[LOW +: WIDTH] <= load_value[LOW +: WIDTH];
      end
    end
  end

  for (genvar i = 0; i < ($bits(config_q_t) + 7) / 8; i++) begin : g_pending_q_gate
    localparam int LOW = 8 * i;
    localparam int WIDTH = ($bits(config_q_t) - LOW < 8) ? $bits(config_q_t) - LOW : 8;
    logic clk_gated;

    bsf_clock_gate u_gate (
      .clk        (clk_q),
      .enable     (load || !clk_q_reset_n),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated or negedge clk_q_reset_n) begin
      if (!clk_q_reset_n) begin
        pending_q[LOW +: WIDTH] <= CONFIG_Q_DEFAULT[LOW +: WIDTH];
      end else begin
        pending_q[LOW +: WIDTH] <= snapshot_q[LOW +: WIDTH];
      end
    end
  end

  // clk_h part, and the clk_q part taken at the same apply
  for (genvar i = 0; i < ($bits(config_h_t) + 7) / 8; i++) begin : g_config_h_gate
    localparam int LOW = 8 * i;
    localparam int WIDTH = ($bits(config_h_t) - LOW < 8) ? $bits(config_h_t) - LOW : 8;
    logic clk_gated;

    bsf_clock_gate u_gate (
      .clk        (clk_h),
      .enable     (apply_h || !clk_h_reset_n),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated or negedge clk_h_reset_n) begin
      if (!clk_h_reset_n) begin
        config_h[LOW +: WIDTH] <= CONFIG_H_DEFAULT[LOW +: WIDTH];
      end else begin
        config_h[LOW +: WIDTH] <= pending_h[LOW +: WIDTH];
      end
    end
  end

  for (genvar i = 0; i < ($bits(config_q_t) + 7) / 8; i++) begin : g_staged_q_gate
    localparam int LOW = 8 * i;
    localparam int WIDTH = ($bits(config_q_t) - LOW < 8) ? $bits(config_q_t) - LOW : 8;
    logic clk_gated;

    bsf_clock_gate u_gate (
      .clk        (clk_h),
      .enable     (apply_h || !clk_h_reset_n),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated or negedge clk_h_reset_n) begin
      if (!clk_h_reset_n) begin
        staged_q[LOW +: WIDTH] <= CONFIG_Q_DEFAULT[LOW +: WIDTH];
      end else begin
        staged_q[LOW +: WIDTH] <= pending_q[LOW +: WIDTH];
      end
    end
  end

  for (genvar i = 0; i < ($bits(config_q_t) + 7) / 8; i++) begin : g_config_q_gate
    localparam int LOW = 8 * i;
    localparam int WIDTH = ($bits(config_q_t) - LOW < 8) ? $bits(config_q_t) - LOW : 8;
    logic clk_gated;

    bsf_clock_gate u_gate (
      .clk        (clk_q),
      .enable     (apply_q || !clk_q_reset_n),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated or negedge clk_q_reset_n) begin
      if (!clk_q_reset_n) begin
        config_q[LOW +: WIDTH] <= CONFIG_Q_DEFAULT[LOW +: WIDTH];
      end else begin
        config_q[LOW +: WIDTH] <= staged_q[LOW +: WIDTH];
      end
    end
  end

endmodule
