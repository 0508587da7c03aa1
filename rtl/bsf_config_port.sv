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

  // The snapshot is held stable by the handshake while the request is high
  always_ff @(posedge clk_q or negedge clk_q_reset_n) begin
    if (!clk_q_reset_n) begin
      pending_h <= CONFIG_H_DEFAULT;
      pending_q <= CONFIG_Q_DEFAULT;
    end else if (load) begin
      pending_h <= reload ? (snapshot_h & CONFIG_H_RELOAD_MASK) : snapshot_h;
      pending_q <= snapshot_q;
    end
  end

  // clk_h part, and the clk_q part taken at the same apply
  always_ff @(posedge clk_h or negedge clk_h_reset_n) begin
    if (!clk_h_reset_n) begin
      config_h <= CONFIG_H_DEFAULT;
      staged_q <= CONFIG_Q_DEFAULT;
    end else if (apply_h) begin
      config_h <= pending_h;
      staged_q <= pending_q;
    end
  end

  always_ff @(posedge clk_q or negedge clk_q_reset_n) begin
    if (!clk_q_reset_n) begin
      config_q <= CONFIG_Q_DEFAULT;
    end else if (apply_q) begin
      config_q <= staged_q;
    end
  end

endmodule
