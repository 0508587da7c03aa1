// Shared parameters and types of the beamlet stream formatter

package bsf_pkg;

  // Skew FIFO depth in rows, legal from 6 to 12
  localparam int SKEW_DEPTH = 6;

  // A column delay is a tap index, clamped to SKEW_DEPTH - 1: three bits up to depth 8 and four above.
  // The DELAY registers' four-bit fields read back zero-extended.
  localparam int DELAY_WIDTH = (SKEW_DEPTH > 8) ? 4 : 3;

  // Estimator word formats, sized by the format-fitting method
  localparam int POSITION_FRACTION = 16;
  localparam int POSITION_WIDTH = 32 + POSITION_FRACTION;
  localparam int VELOCITY_FRACTION = 16;
  localparam int VELOCITY_WIDTH = 28;
  localparam int INNOVATION_FRACTION = 8;
  localparam int INNOVATION_WIDTH = 20;
  localparam int GAIN_WIDTH = 16;
  localparam int ERROR_FRACTION = 8;
  localparam int ERROR_WIDTH = 26;
  localparam int ROWS_PER_COUNT_WIDTH = 26;

  // Stage error range in rows
  localparam int ROW_WIDTH = 9;
  localparam int FRACTION_WIDTH = 6;

  // Link word fields
  localparam logic [11:0] LINK_SYNC = 12'hB5F;
  localparam logic [3:0] TYPE_FRAME = 4'h1;
  localparam logic [3:0] TYPE_END = 4'h2;
  localparam logic [3:0] TYPE_TRAILER = 4'h3;

  // Register file
  localparam logic [31:0] BLOCK_ID = 32'h4253_0001;
  localparam logic [9:0] START_MARGIN_DEFAULT = 10'd32;
  localparam logic [9:0] BACK_MARGIN_DEFAULT = 10'd16;

  // Configuration of the clk_h domain
  typedef struct packed {
    logic enable;
    logic [3:0][8:0] offset;
    logic [31:0][DELAY_WIDTH-1:0] delay;
    logic [9:0] start_margin;
    logic [9:0] back_margin;
    logic [23:0] stripe_rows;
  } config_h_t;

  // Configuration of the clk_q domain
  typedef struct packed {
    logic [31:0] stripe_start;
    logic [31:0] step;
    logic [31:0] row_pitch;
    logic [ROWS_PER_COUNT_WIDTH-1:0] rows_per_count;
    logic [GAIN_WIDTH-1:0] gain_p;
    logic [GAIN_WIDTH-1:0] gain_i;
  } config_q_t;

  // Enable, offsets, delays, start and back margins, stripe rows
  localparam config_h_t CONFIG_H_DEFAULT = {1'b0, 36'h0, (32 * DELAY_WIDTH)'(0), START_MARGIN_DEFAULT, BACK_MARGIN_DEFAULT, 24'h0};

  localparam config_q_t CONFIG_Q_DEFAULT = '0;

  // A reload after a core reset never starts streaming
  localparam config_h_t CONFIG_H_RELOAD_MASK = {1'b0, {($bits(config_h_t) - 1){1'b1}}};

  // Stage error from the estimator to clk_h
  typedef struct packed {
    logic start;
    logic saturated;
    logic signed [ROW_WIDTH-1:0] row;
    logic [FRACTION_WIDTH-1:0] fraction;
    logic [31:0] stamp;
  } stage_error_t;

  // Read window of one group against the stage error, from a row written or not at the slot's edge, and
  // the read enables of the slot's first (row r) and second (row r + 1) word that follow from it
  typedef struct packed {
    logic read_first_if_written;
    logic read_first_if_not_written;
    logic read_second_if_written;
    logic read_second_if_not_written;
    logic beyond_if_written;
    logic beyond_if_not_written;
    logic stale_if_written;
    logic stale_if_not_written;
    logic zero_stale_if_written;
    logic zero_stale_if_not_written;
    logic first_negative;
    logic second_negative;
  } read_window_t;

  // One slot of the link stream, clk_h; epoch is the stripe epoch of the slot's stripe
  typedef struct packed {
    logic valid;
    logic epoch;
    logic overhead;
    logic first;
    logic last;
    logic underrun;
    logic [3:0] flags;
    logic [31:0] stamp;
    logic [127:0] row;
  } link_slot_t;

  // Core status, clk_h levels, in the bit order of the STATUS register
  typedef struct packed {
    logic underrun;
    logic err_sat;
    logic stale;
    logic late_start;
    logic streaming;
  } core_status_t;

endpackage
