// Bitmap row input: valid/ready port with a registered ready and a two-entry skid buffer.
// The head entry feeds the SRAM write registers directly and is popped when the stripe buffer writes
// it. Ready is computed from the next fill level, so a row accepted in the cycle after ready falls
// still finds room. The buffer and the accepted-row count are held empty while no stripe is open, and
// ready follows the open stripe one cycle later.

module bsf_bitmap_in (
  input  logic         clk_h,
  input  logic         clk_h_reset_n,
  input  logic         test_enable,
  input  logic [127:0] bm_data,
  input  logic         bm_valid,
  output logic         bm_ready,
  input  logic         stripe_open,
  input  logic [23:0]  stripe_rows,
  input  logic         write_go,
  output logic         row_valid,
  output logic [127:0] row_data
);

  logic accept;
  logic second_valid;
  logic [127:0] second_data;
  logic second_load;
  logic head_valid_next;
  logic second_valid_next;
  logic [23:0] stripe_limit;
  logic [23:0] rows_accepted;
  logic [23:0] rows_accepted_next;
  logic complete_if_held;
  logic complete_if_accepted;
  logic stripe_complete;

  assign accept = bm_valid & bm_ready;

  // Fill level
  // Ready is low while the second entry is full, so a row is never accepted into a full buffer.
  assign head_valid_next = stripe_open & (second_valid | (row_valid & ~write_go) | accept);
  assign second_valid_next = stripe_open & row_valid & ~write_go & (second_valid | accept);

  // Rows accepted in this stripe
  // The limit is held one cycle, like every configuration value of the stripe buffer, so a new value
  // takes effect at the edge that begins the overhead slot.
  // The limit is compared with the count and with the count plus one, both from registers, and
  // bm_valid only picks one of them, so that the port's input passes a few gates rather than the count's
  // carry chain and the compare before ready's register.
  assign rows_accepted_next = stripe_open ? rows_accepted + 24'(accept) : 24'd0;
  assign complete_if_held = rows_accepted >= stripe_limit;
  assign complete_if_accepted = (rows_accepted + 24'd1) >= stripe_limit;
  assign stripe_complete = stripe_open & (stripe_limit != 24'd0)
                         & (accept ? complete_if_accepted : complete_if_held);

  always_ff @(posedge clk_h or negedge clk_h_reset_n) begin
    if (!clk_h_reset_n) begin
      row_valid <= 1'b0;
      second_valid <= 1'b0;
      stripe_limit <= 24'd0;
      rows_accepted <= 24'd0;
      bm_ready <= 1'b0;
    end else begin
      row_valid <= head_valid_next;
      second_valid <= second_valid_next;
      stripe_limit <= stripe_rows;
      rows_accepted <= rows_accepted_next;
      bm_ready <= stripe_open & ~second_valid_next & ~stripe_complete;
    end
  end

  // Entries
  // The second entry is only ever filled while the head is held, and moves to the head when it leaves.
  always_ff @(posedge clk_h) begin
    if (second_valid) begin
      if (write_go) begin
        row_data <= second_data;
      end
    end else if (accept & (~row_valid | write_go)) begin
      row_data <= bm_data;
    end
  end

  // The second entry fills only when the head is held, so its clock is gated
  assign second_load = accept & row_valid & ~write_go & ~second_valid;

  for (genvar i = 0; i < 16; i++) begin : g_second_data_gate
    logic clk_gated;

    bsf_clock_gate u_gate (
      .clk        (clk_h),
      .enable     (second_load),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated) begin
      second_data[8*i +: 8] <= bm_data[8*i +: 8];
    end
  end

endmodule
