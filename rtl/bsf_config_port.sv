// Configuration receiver of one core domain.
// The four-phase request from pclk is synchronized, and its rising edge loads the snapshot into the
// pending configuration and raises the acknowledge. The pending configuration becomes the running one
// whenever the domain asks for it with apply. After a core reset reload_done stays low, which asks the
// pclk side for a reload, until a load arrives. A load marked as a reload passes through the reload mask.

module bsf_config_port #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter logic [WIDTH-1:0] RELOAD_MASK = '1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             request,
  input  logic             reload,
  input  logic [WIDTH-1:0] snapshot,
  input  logic             apply,
  output logic             acknowledge,
  output logic             reload_done,
  output logic [WIDTH-1:0] config_running
);

  logic request_synced;
  logic load;
  logic [WIDTH-1:0] pending;

  bsf_sync2 u_sync_request (
    .clk     (clk),
    .reset_n (reset_n),
    .data_in (request),
    .data_out(request_synced)
  );

  assign load = request_synced && !acknowledge;

  // Handshake
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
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
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending <= RESET_VALUE;
    end else if (load) begin
      pending <= reload ? (snapshot & RELOAD_MASK) : snapshot;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      config_running <= RESET_VALUE;
    end else if (apply) begin
      config_running <= pending;
    end
  end

endmodule
