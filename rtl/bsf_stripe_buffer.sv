// Stripe buffer control: slot sequencer, read window and writer limit on clk_h.
// The sequencer waits in prefill until the captured stage error carries the start flag, then issues one
// overhead slot and 256 row slots per frame, one slot a cycle, until a disable ends the stripe at a frame
// boundary. Rows written (W) and the row index (j) give the window of rows that a slot may read; each
// group's window comparisons, read enables and read addresses are registered a cycle ahead, and the slot
// tags follow each slot to the link.

module bsf_stripe_buffer
  import bsf_pkg::*;
(
  input  logic                  clk_h,
  input  logic                  clk_h_reset_n,
  input  logic                  test_enable,
  input  stage_error_t          stage_error,
  input  logic                  enable,
  input  logic [3:0][8:0]       offset,
  input  logic [9:0]            start_margin,
  input  logic [9:0]            back_margin,
  output logic                  config_apply_h,
  output logic                  frame_toggle,
  output core_status_t          status,
  input  logic                  row_valid,
  output logic                  write_go,
  output logic [9:0]            write_row,
  output logic                  stripe_open,
  output logic                  slot_row,
  output logic [5:0]            error_fraction,
  output logic                  row_written,
  output logic [3:0][9:0]       read_row,
  output logic [3:0][8:0]       even_address,
  output read_window_t [3:0]    read_window,
  input  logic [3:0]            slot_underrun,
  input  logic [3:0]            slot_stale,
  output logic                  skew_shift,
  output logic                  skew_load,
  output logic                  skew_clear,
  output link_slot_t            slot_tags
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_PREFILL,
    STATE_STREAM,
    STATE_FINAL
  } sequencer_state_t;

  // Window limits are compared with the stage error, which lies in [-256, 255]
  localparam logic signed [13:0] LIMIT_LOW = -14'sd257;
  localparam logic signed [13:0] LIMIT_HIGH = 14'sd256;

  function automatic logic [9:0] limit_range(input logic signed [13:0] value);
    if (value < LIMIT_LOW) begin
      return LIMIT_LOW[9:0];
    end
    if (value > LIMIT_HIGH) begin
      return LIMIT_HIGH[9:0];
    end
    return value[9:0];
  endfunction

  logic signed [8:0] error_row;
  logic error_saturated;
  logic [31:0] error_stamp;
  sequencer_state_t state;
  sequencer_state_t state_next;
  logic streaming;
  logic slot_overhead;
  logic [8:0] slot_index;
  logic [8:0] slot_index_next;
  logic slot_row_next;
  logic stripe_first;
  logic [23:0] row_index;
  logic [23:0] row_index_next;
  logic [23:0] rows_written;
  logic signed [24:0] row_lead;
  logic signed [24:0] row_lead_next;
  logic signed [11:0] lead_floor;
  logic signed [11:0] lead_near;
  logic [10:0] row_near;
  logic signed [9:0] writer_limit;
  logic [3:0][9:0] read_row_next;
  logic signed [9:0] error_next;
  logic signed [9:0] underrun_next [4];
  logic signed [9:0] stale_next [4];
  logic signed [9:0] negative_next [4];
  read_window_t window_next [4];
  logic signed [8:0] writer_error;
  logic writer_allowed;
  logic [8:0] offset_max;
  logic [8:0] offset_max_low;
  logic [8:0] offset_max_high;
  logic signed [12:0] start_need;
  logic start_late;
  logic late_start;
  logic stale;
  logic err_sat;
  logic underrun;
  logic header_first;
  logic header_last;
  logic [3:0] header_flags;
  logic [31:0] header_stamp;
  logic [37:0] header_fields;
  logic [37:0] header_load;
  logic [4:1] tag_valid;
  logic [4:1] tag_overhead;
  logic [4:1] tag_underrun;
  logic [4:1] tag_epoch;
  logic slot_epoch;
  logic [9:0] stale_margin;
  logic [9:0] stale_margin_next;
  logic margin_rising;

  // Stage error capture
  // Taken on every edge: the estimator's register changes on clk_q edges, so the capture changes only on
  // the clk_h edges in the middle of a clk_q cycle, and holds each value for two slots.
  always_ff @(posedge clk_h or negedge clk_h_reset_n) begin
    if (!clk_h_reset_n) begin
      error_row <= 9'sd0;
      error_fraction <= 6'd0;
      error_saturated <= 1'b0;
      error_stamp <= 32'd0;
    end else begin
      error_row <= stage_error.row;
      error_fraction <= stage_error.fraction;
      error_saturated <= stage_error.saturated;
      error_stamp <= stage_error.stamp;
    end
  end

  // Slot sequencer
  // The first overhead slot is the cycle in which the capture first holds the start flag, so the flag is
  // taken from the estimator's register one cycle before the capture. The final overhead slot is chosen
  // in the last row slot, where the running enable is already the one applied for the frame boundary.
  always_comb begin
    state_next = state;
    slot_index_next = slot_index;
    case (state)
      STATE_IDLE: begin
        if (enable) begin
          state_next = STATE_PREFILL;
        end
      end
      STATE_PREFILL: begin
        if (!enable) begin
          state_next = STATE_IDLE;
        end else if (stage_error.start) begin
          state_next = STATE_STREAM;
          slot_index_next = 9'd0;
        end
      end
      STATE_STREAM: begin
        if (slot_index == 9'd256) begin
          slot_index_next = 9'd0;
          if (!enable) begin
            state_next = STATE_FINAL;
          end
        end else begin
          slot_index_next = slot_index + 9'd1;
        end
      end
      STATE_FINAL: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  assign slot_row_next = (state_next == STATE_STREAM) & (slot_index_next != 9'd0);

  always_ff @(posedge clk_h or negedge clk_h_reset_n) begin
    if (!clk_h_reset_n) begin
      state <= STATE_IDLE;
      slot_index <= 9'd0;
      streaming <= 1'b0;
      stripe_open <= 1'b0;
      slot_overhead <= 1'b0;
      slot_row <= 1'b0;
      stripe_first <= 1'b0;
      frame_toggle <= 1'b0;
      config_apply_h <= 1'b1;
      slot_epoch <= 1'b0;
    end else begin
      state <= state_next;
      slot_index <= slot_index_next;
      streaming <= (state_next == STATE_STREAM) | (state_next == STATE_FINAL);
      stripe_open <= (state_next == STATE_PREFILL) | (state_next == STATE_STREAM);
      slot_overhead <= ((state_next == STATE_STREAM) & (slot_index_next == 9'd0)) | (state_next == STATE_FINAL);
      slot_row <= slot_row_next;
      stripe_first <= state == STATE_PREFILL;
      // The stripe epoch toggles as the stripe opens, so every slot of a stripe carries the same epoch
      // and the packer, whose epoch toggles one edge later, counts each slot in its own stripe
      slot_epoch <= slot_epoch ^ ((state == STATE_IDLE) & enable);
      frame_toggle <= frame_toggle ^ (((state_next == STATE_STREAM) & (slot_index_next == 9'd0))
                                      | (state_next == STATE_FINAL));
      // The new configuration is registered two cycles before an overhead slot, so the limits computed
      // from it in the last row slot take effect exactly in the overhead slot.
      config_apply_h <= (state_next == STATE_IDLE)
                      | (state_next == STATE_PREFILL)
                      | ((state_next == STATE_STREAM) & (slot_index_next == 9'd255));
    end
  end

  // Rows written and row index
  // row_lead is W of the previous cycle minus j of this one, so W - j is row_lead + row_written.
  assign row_index_next = streaming ? row_index + 24'(slot_row) : 24'd0;
  assign row_lead_next = (state == STATE_IDLE) ? 25'sd0
                       : row_lead + 25'(row_written) - 25'(slot_row);

  // The lead's floor at -1025 is registered from the lead's next value, so that it always equals the
  // floor of the lead register without a compare of the full width on the window's path
  always_ff @(posedge clk_h or negedge clk_h_reset_n) begin
    if (!clk_h_reset_n) begin
      row_index <= 24'd0;
      rows_written <= 24'd0;
      row_written <= 1'b0;
      row_lead <= 25'sd0;
      lead_floor <= 12'sd0;
    end else begin
      row_index <= row_index_next;
      row_lead <= row_lead_next;
      lead_floor <= (row_lead_next < -25'sd1025) ? -12'sd1025 : row_lead_next[11:0];
      if (state == STATE_IDLE) begin
        rows_written <= 24'd0;
        row_written <= 1'b0;
      end else begin
        rows_written <= rows_written + 24'(write_go);
        row_written <= write_go;
      end
    end
  end

  assign write_row = rows_written[9:0];

  // Writer limit
  // The writer stays two back margins ahead of the window, so the error may step back by one back margin
  // and still read. Until the first overhead slot it runs as if the stage error were zero.
  assign writer_error = streaming ? error_row : 9'sd0;
  assign writer_allowed = stripe_open & ~(&rows_written)
                        & (row_written ? (10'(writer_error) > writer_limit) : (10'(writer_error) >= writer_limit));
  assign write_go = row_valid & writer_allowed;

  // Back margin of the window
  // A commit that raises the back margin while streaming holds the writer back at once, but the rows
  // between the old and the new bottom of the window stay intact until the writer has fallen back. The
  // window therefore takes the raise one row at a time: its margin rises by one in each cycle in which
  // the lead W - j falls (a row slot with no row written), so the bottom stays where it was relative to
  // the read row, until the margin reaches BACK_MARGIN. A lower margin applies at once.
  assign stale_margin_next = stale_margin + 10'(margin_rising & slot_row & ~row_written);

  always_ff @(posedge clk_h or negedge clk_h_reset_n) begin
    if (!clk_h_reset_n) begin
      stale_margin <= 10'd0;
      margin_rising <= 1'b0;
    end else if (state == STATE_IDLE) begin
      stale_margin <= back_margin;
      margin_rising <= 1'b0;
    end else begin
      stale_margin <= (back_margin < stale_margin_next) ? back_margin : stale_margin_next;
      margin_rising <= back_margin > stale_margin_next;
    end
  end

  // Window limits for the next cycle
  // W - j never exceeds 1280, and from -1024 down every limit is already at its low end, so twelve bits
  // of the lead and eleven of the row index are enough. Both are formed from the registers rather than
  // from the full-width next values to keep the long carry chains off this path, and the lead's floor is
  // a register of its own.
  assign lead_near = (state == STATE_IDLE) ? 12'sd0
                   : lead_floor + 12'(row_written) - 12'(slot_row);
  assign row_near = ~streaming ? 11'd0
                  : (|row_index[23:10]) ? 11'd1024
                  : {1'b0, row_index[9:0]} + 11'(slot_row);

  // Read rows, window and read enables of the next slot
  // The stage error that the capture register takes at this edge is used here already, so that the
  // groups launch their reads on the falling edge straight from registers. A row written at the edge that
  // begins the slot moves the underrun and stale limits up by one, so both results are kept. A slot reads
  // a word only if it is a row slot, the row is written and not stale, and the row is not below zero; for
  // the first word the stale limit is that of row r, for the second that of row 0 when r is -1. Row r + 1
  // of an odd r is the next even row, and of an even r it shares the even address of r.
  assign error_next = 10'(stage_error.row);

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      read_window_t window;
      read_row_next[group] = row_index[9:0] + 10'(slot_row) + 10'(offset[group]) + 10'(stage_error.row);
      underrun_next[group] = limit_range(14'(lead_near) - 14'sd1 - 14'(offset[group]));
      stale_next[group] = limit_range(14'(lead_near) - 14'sd1024 + 14'(stale_margin_next) - 14'(offset[group]));
      negative_next[group] = limit_range(-14'(row_near) - 14'(offset[group]));
      window.beyond_if_written = error_next > underrun_next[group];
      window.beyond_if_not_written = error_next >= underrun_next[group];
      window.stale_if_written = error_next <= stale_next[group];
      window.stale_if_not_written = error_next < stale_next[group];
      window.zero_stale_if_written = negative_next[group] <= stale_next[group];
      window.zero_stale_if_not_written = negative_next[group] < stale_next[group];
      window.first_negative = error_next < negative_next[group];
      window.second_negative = (error_next + 10'sd1) < negative_next[group];
      window.read_first_if_written = slot_row_next & ~window.beyond_if_written & ~window.first_negative
                                   & ~window.stale_if_written;
      window.read_first_if_not_written = slot_row_next & ~window.beyond_if_not_written & ~window.first_negative
                                       & ~window.stale_if_not_written;
      window.read_second_if_written = slot_row_next & ~window.beyond_if_written & ~window.second_negative
                                    & ~(window.first_negative ? window.zero_stale_if_written
                                                              : window.stale_if_written);
      window.read_second_if_not_written = slot_row_next & ~window.beyond_if_not_written
                                        & ~window.second_negative
                                        & ~(window.first_negative ? window.zero_stale_if_not_written
                                                                  : window.stale_if_not_written);
      window_next[group] = window;
    end
  end

  always_ff @(posedge clk_h or negedge clk_h_reset_n) begin
    if (!clk_h_reset_n) begin
      writer_limit <= 10'sd0;
      read_row <= '0;
      even_address <= '0;
      read_window <= '0;
    end else begin
      writer_limit <= limit_range(14'(lead_near) + 14'({back_margin, 1'b0}) - 14'sd1023);
      for (int group = 0; group < 4; group++) begin
        read_row[group] <= read_row_next[group];
        even_address[group] <= 9'((read_row_next[group] + 10'd1) >> 1);
        read_window[group] <= window_next[group];
      end
    end
  end

  // Late start check
  assign offset_max_low = (offset[1] > offset[0]) ? offset[1] : offset[0];
  assign offset_max_high = (offset[3] > offset[2]) ? offset[3] : offset[2];
  assign offset_max = (offset_max_high > offset_max_low) ? offset_max_high : offset_max_low;
  assign start_need = 13'(offset_max) + 13'(error_row) + 13'sd1 + 13'(start_margin);
  assign start_late = ~start_need[12] & (rows_written <= 24'(start_need));

  // Sticky status
  always_ff @(posedge clk_h or negedge clk_h_reset_n) begin
    if (!clk_h_reset_n) begin
      late_start <= 1'b0;
      stale <= 1'b0;
      err_sat <= 1'b0;
      underrun <= 1'b0;
    end else if ((state == STATE_IDLE) & enable) begin
      late_start <= 1'b0;
      stale <= 1'b0;
      err_sat <= 1'b0;
      underrun <= 1'b0;
    end else begin
      late_start <= late_start | (slot_overhead & stripe_first & start_late);
      stale <= stale | (|slot_stale);
      err_sat <= err_sat | (slot_row & error_saturated);
      underrun <= underrun | (|slot_underrun);
    end
  end

  assign status.streaming = streaming;
  assign status.late_start = late_start;
  assign status.stale = stale;
  assign status.err_sat = err_sat;
  assign status.underrun = underrun;

  // Header and trailer fields
  // Taken in the overhead slot and held for the whole frame, so they are still valid when the slot
  // reaches the link four cycles later.
  // Their clock is gated, since they load only in the overhead slot.
  assign header_load = {error_stamp, err_sat, stale, late_start, underrun, state == STATE_FINAL, stripe_first};

  for (genvar i = 0; i < 5; i++) begin : g_header_gate
    localparam int LOW = 8 * i;
    localparam int WIDTH = (38 - LOW < 8) ? 38 - LOW : 8;
    logic clk_gated;

    bsf_clock_gate u_gate (
      .clk        (clk_h),
      .enable     (slot_overhead || !clk_h_reset_n),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated or negedge clk_h_reset_n) begin
      if (!clk_h_reset_n) begin
        header_fields[LOW +: WIDTH] <= '0;
      end else begin
        header_fields[LOW +: WIDTH] <= header_load[LOW +: WIDTH];
      end
    end
  end

  assign {header_stamp, header_flags, header_last, header_first} = header_fields;

  // Slot tags, one stage per pipeline stage of the groups
  always_ff @(posedge clk_h or negedge clk_h_reset_n) begin
    if (!clk_h_reset_n) begin
      tag_valid <= '0;
      tag_overhead <= '0;
      tag_underrun <= '0;
      tag_epoch <= '0;
    end else begin
      tag_valid <= {tag_valid[3:1], streaming};
      tag_overhead <= {tag_overhead[3:1], slot_overhead};
      tag_underrun <= {tag_underrun[3:1], |slot_underrun};
      tag_epoch <= {tag_epoch[3:1], slot_epoch};
    end
  end

  assign skew_shift = tag_valid[3] & ~tag_overhead[3];
  assign skew_load = tag_valid[3] & tag_overhead[3];
  assign skew_clear = skew_load & header_first;

  always_comb begin
    slot_tags = '0;
    slot_tags.valid = tag_valid[4];
    slot_tags.epoch = tag_epoch[4];
    slot_tags.overhead = tag_overhead[4];
    slot_tags.first = header_first;
    slot_tags.last = header_last;
    slot_tags.underrun = tag_underrun[4];
    slot_tags.flags = header_flags;
    slot_tags.stamp = header_stamp;
  end

endmodule
