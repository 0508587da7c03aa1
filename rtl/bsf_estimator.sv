// Stage-error estimator on clk_q.
// A second-order tracking loop follows the interferometer samples with one update per clk_q cycle, and
// coasts on its velocity when no sample is valid. Once the estimate reaches the stripe start, a nominal
// position advances by the step every cycle and is re-anchored to 512 row pitches every 257 cycles. The
// next cycle turns the error into a saturated integer row and 6-bit fraction for the clk_h side. The
// deflector's tracking word is the part of the error below the fraction's LSB, which the interpolator
// leaves, in counts with 8 fraction bits.

module bsf_estimator
  import bsf_pkg::*;
(
  input  logic         clk_q,
  input  logic         reset_n,
  input  config_q_t    config_q,
  input  logic         stripe_open,
  input  logic         frame_toggle,
  output logic         config_apply,
  input  logic [31:0]  stg_pos,
  input  logic         stg_valid,
  output stage_error_t stage_error,
  output logic [15:0]  dfl_track,
  output logic         dfl_valid
);

  localparam int PRODUCT_WIDTH = GAIN_WIDTH + INNOVATION_WIDTH + 1;
  localparam int PROPORTIONAL_SHIFT = GAIN_WIDTH + INNOVATION_FRACTION - POSITION_FRACTION;
  localparam int INTEGRAL_SHIFT = GAIN_WIDTH + INNOVATION_FRACTION - VELOCITY_FRACTION;
  localparam int VELOCITY_SUM_WIDTH = VELOCITY_WIDTH + 2;
  localparam int POSITION_SUM_WIDTH = POSITION_WIDTH + PROPORTIONAL_SHIFT;
  localparam int INNOVATION_SHIFT = POSITION_FRACTION - INNOVATION_FRACTION;
  localparam int ERROR_SHIFT = POSITION_FRACTION - ERROR_FRACTION;
  localparam int ROW_PRODUCT_WIDTH = ERROR_WIDTH + ROWS_PER_COUNT_WIDTH + 1;
  localparam int ROW_POINT = ERROR_FRACTION + ROWS_PER_COUNT_WIDTH;
  localparam logic [8:0] PERIOD_LAST = 9'd256;

  // Tracking word: the rows below the fraction kept to 2^-20 row, times ROW_PITCH kept to 2^-6 count, which
  // loses less than 2^-11 count against the exact product
  localparam int RESIDUAL_FRACTION = 20;
  localparam int RESIDUAL_WIDTH = RESIDUAL_FRACTION - FRACTION_WIDTH;
  localparam int PITCH_LOW = POSITION_FRACTION - 6;
  localparam int PITCH_HIGH = POSITION_FRACTION + 8;
  localparam int TRACK_FRACTION = 8;
  localparam int TRACK_PRODUCT_WIDTH = RESIDUAL_WIDTH + PITCH_HIGH - PITCH_LOW + 1;
  localparam int TRACK_SHIFT = RESIDUAL_FRACTION + POSITION_FRACTION - PITCH_LOW - TRACK_FRACTION;
  // The product's bits above TRACK_VALUE_WIDTH are zero while the row is in range, and the word's bits from
  // there up to its sign bit are one rail, so one register holds them
  localparam int TRACK_VALUE_WIDTH = TRACK_PRODUCT_WIDTH - TRACK_SHIFT;

  // The anchor moves by 512 row pitches from a start position of whole counts, so its nine low bits are
  // zero and are not stored
  localparam int ANCHOR_LOW = 9;
  localparam int ANCHOR_WIDTH = POSITION_WIDTH - ANCHOR_LOW;

  typedef enum logic [1:0] {
    IDLE,
    ACQUIRE,
    TRACK,
    STREAM
  } state_t;

  state_t state;

  logic sample_valid;
  logic [31:0] sample_position;

  logic [POSITION_WIDTH-1:0] position;
  logic signed [VELOCITY_WIDTH-1:0] velocity;
  logic [POSITION_WIDTH-1:0] nominal;
  logic [ANCHOR_WIDTH-1:0] anchor;
  logic [8:0] period_count;
  logic frame_seen;

  logic [POSITION_WIDTH-1:0] velocity_extended;
  logic [POSITION_WIDTH-1:0] prediction;
  logic signed [POSITION_WIDTH-1:0] difference;
  logic signed [POSITION_WIDTH-1:0] difference_scaled;
  logic innovation_in_range;
  logic signed [INNOVATION_WIDTH-1:0] innovation;
  logic signed [PRODUCT_WIDTH-1:0] proportional_product;
  logic signed [PRODUCT_WIDTH-1:0] integral_product;
  logic signed [VELOCITY_SUM_WIDTH-1:0] integral_term;
  logic signed [VELOCITY_SUM_WIDTH-1:0] velocity_sum;
  logic [POSITION_WIDTH-1:0] corrected_position;
  logic signed [VELOCITY_WIDTH-1:0] corrected_velocity;
  logic signed [VELOCITY_WIDTH-1:0] step_velocity;

  logic [POSITION_WIDTH-1:0] start_position;
  logic [POSITION_WIDTH-1:0] step_extended;
  logic [ANCHOR_WIDTH-1:0] anchor_next;
  logic [31:0] start_distance;
  logic start_now;
  logic streaming_next;

  logic signed [POSITION_WIDTH-1:0] error;
  logic signed [POSITION_WIDTH-1:0] error_scaled;
  logic error_in_range;
  logic signed [ERROR_WIDTH-1:0] error_narrow;
  logic signed [ROW_PRODUCT_WIDTH-1:0] row_product;
  logic row_in_range;
  logic signed [ROW_WIDTH-1:0] row;
  logic [FRACTION_WIDTH-1:0] fraction;
  logic [RESIDUAL_WIDTH-1:0] residual_rows;
  logic [PITCH_HIGH-PITCH_LOW:0] pitch_narrow;
  logic [TRACK_PRODUCT_WIDTH-1:0] residual_product;
  logic [15:0] track_word;
  logic track_sign;
  logic track_rail;
  logic [TRACK_VALUE_WIDTH-1:0] track_value;

  // Sample register
  always_ff @(posedge clk_q or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      sample_position <= '0;
    end else begin
      sample_valid <= stg_valid;
      sample_position <= stg_pos;
    end
  end

  // Prediction and innovation, with the velocity in the position's fraction. The innovation subtracts
  // position and velocity in one sum to keep a single carry chain ahead of the gains.
  assign velocity_extended = POSITION_WIDTH'(velocity);
  assign prediction = position + velocity_extended;
  assign difference = {sample_position, {POSITION_FRACTION{1'b0}}} - position - velocity_extended;
  assign difference_scaled = difference >>> INNOVATION_SHIFT;
  assign innovation_in_range = &difference_scaled[POSITION_WIDTH-1:INNOVATION_WIDTH-1]
                             | ~|difference_scaled[POSITION_WIDTH-1:INNOVATION_WIDTH-1];

  always_comb begin
    if (innovation_in_range) begin
      innovation = difference_scaled[INNOVATION_WIDTH-1:0];
    end else begin
      innovation = {difference[POSITION_WIDTH-1], {(INNOVATION_WIDTH-1){~difference[POSITION_WIDTH-1]}}};
    end
  end

  // Loop gains, products floored to the position and velocity fractions
  assign proportional_product = $signed({1'b0, config_q.gain_p}) * innovation;
  assign integral_product = $signed({1'b0, config_q.gain_i}) * innovation;
  assign integral_term = VELOCITY_SUM_WIDTH'(integral_product >>> INTEGRAL_SHIFT);

  // Only the product has bits below the position's fraction, so dropping them after the sum floors
  // exactly like flooring the product, and the whole update closes in a single adder tree.
  assign corrected_position = POSITION_WIDTH'(({position, {PROPORTIONAL_SHIFT{1'b0}}}
                                              + {velocity_extended, {PROPORTIONAL_SHIFT{1'b0}}}
                                              + POSITION_SUM_WIDTH'(proportional_product)) >> PROPORTIONAL_SHIFT);

  // Velocity saturates rather than wraps
  assign velocity_sum = VELOCITY_SUM_WIDTH'(velocity) + integral_term;

  always_comb begin
    if (&velocity_sum[VELOCITY_SUM_WIDTH-1:VELOCITY_WIDTH-1] | ~|velocity_sum[VELOCITY_SUM_WIDTH-1:VELOCITY_WIDTH-1]) begin
      corrected_velocity = velocity_sum[VELOCITY_WIDTH-1:0];
    end else begin
      corrected_velocity = {velocity_sum[VELOCITY_SUM_WIDTH-1], {(VELOCITY_WIDTH-1){~velocity_sum[VELOCITY_SUM_WIDTH-1]}}};
    end
  end

  // Acquisition velocity from the nominal step
  always_comb begin
    if (|config_q.step[31:VELOCITY_WIDTH-1]) begin
      step_velocity = {1'b0, {(VELOCITY_WIDTH-1){1'b1}}};
    end else begin
      step_velocity = config_q.step[VELOCITY_WIDTH-1:0];
    end
  end

  // Start detection
  assign start_distance = position[POSITION_WIDTH-1:POSITION_FRACTION] - config_q.stripe_start;
  assign start_now = (state == TRACK) && ($signed(start_distance) >= 0);
  assign streaming_next = start_now || (state == STREAM);

  // Loop state and sequence
  always_ff @(posedge clk_q or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      position <= '0;
      velocity <= '0;
    end else if (!stripe_open) begin
      state <= IDLE;
      position <= '0;
      velocity <= '0;
    end else begin
      case (state)
        IDLE: begin
          state <= ACQUIRE;
        end
        ACQUIRE: begin
          if (sample_valid) begin
            state <= TRACK;
            position <= {sample_position, {POSITION_FRACTION{1'b0}}};
            velocity <= step_velocity;
          end
        end
        default: begin
          if (start_now) begin
            state <= STREAM;
          end
          if (sample_valid) begin
            position <= corrected_position;
            velocity <= corrected_velocity;
          end else begin
            position <= prediction;
          end
        end
      endcase
    end
  end

  // Nominal position, re-anchored every 257 cycles against the drift of the rounded step
  assign start_position = {config_q.stripe_start, {POSITION_FRACTION{1'b0}}};
  assign step_extended = POSITION_WIDTH'(config_q.step);
  assign anchor_next = anchor + ANCHOR_WIDTH'(config_q.row_pitch);

  always_ff @(posedge clk_q or negedge reset_n) begin
    if (!reset_n) begin
      nominal <= '0;
      anchor <= '0;
      period_count <= '0;
    end else if (stripe_open && streaming_next) begin
      if (period_count == PERIOD_LAST) begin
        nominal <= {anchor_next, {ANCHOR_LOW{1'b0}}};
        anchor <= anchor_next;
        period_count <= '0;
      end else begin
        nominal <= nominal + step_extended;
        period_count <= period_count + 9'd1;
      end
    end else begin
      nominal <= start_position;
      anchor <= start_position[POSITION_WIDTH-1:ANCHOR_LOW];
      period_count <= '0;
    end
  end

  // Error in rows
  assign error = position - nominal;
  assign error_scaled = error >>> ERROR_SHIFT;
  assign error_in_range = &error_scaled[POSITION_WIDTH-1:ERROR_WIDTH-1]
                        | ~|error_scaled[POSITION_WIDTH-1:ERROR_WIDTH-1];

  always_comb begin
    if (error_in_range) begin
      error_narrow = error_scaled[ERROR_WIDTH-1:0];
    end else begin
      error_narrow = {error[POSITION_WIDTH-1], {(ERROR_WIDTH-1){~error[POSITION_WIDTH-1]}}};
    end
  end

  assign row_product = error_narrow * $signed({1'b0, config_q.rows_per_count});
  assign row_in_range = &row_product[ROW_PRODUCT_WIDTH-1:ROW_POINT+ROW_WIDTH-1]
                      | ~|row_product[ROW_PRODUCT_WIDTH-1:ROW_POINT+ROW_WIDTH-1];

  always_comb begin
    if (row_in_range) begin
      row = row_product[ROW_POINT+ROW_WIDTH-1:ROW_POINT];
      fraction = row_product[ROW_POINT-1:ROW_POINT-FRACTION_WIDTH];
    end else if (row_product[ROW_PRODUCT_WIDTH-1]) begin
      row = {1'b1, {(ROW_WIDTH-1){1'b0}}};
      fraction = '0;
    end else begin
      row = {1'b0, {(ROW_WIDTH-1){1'b1}}};
      fraction = '1;
    end
  end

  // Tracking word, the error that the row and fraction leave, at the rail of its sign while they saturate
  assign residual_rows = row_product[ROW_POINT-FRACTION_WIDTH-1:ROW_POINT-RESIDUAL_FRACTION];
  assign pitch_narrow = config_q.row_pitch[PITCH_HIGH:PITCH_LOW];
  assign residual_product = residual_rows * pitch_narrow;

  always_comb begin
    if (row_in_range) begin
      track_word = 16'(residual_product >> TRACK_SHIFT);
    end else begin
      track_word = {row_product[ROW_PRODUCT_WIDTH-1], {15{~row_product[ROW_PRODUCT_WIDTH-1]}}};
    end
  end

  // Error register, shared by the clk_h side and the deflector port
  always_ff @(posedge clk_q or negedge reset_n) begin
    if (!reset_n) begin
      stage_error <= '0;
      track_sign <= 1'b0;
      track_rail <= 1'b0;
      track_value <= '0;
      dfl_valid <= 1'b0;
    end else if (!stripe_open || state == IDLE) begin
      stage_error <= '0;
      track_sign <= 1'b0;
      track_rail <= 1'b0;
      track_value <= '0;
      dfl_valid <= 1'b0;
    end else begin
      stage_error.start <= start_now;
      stage_error.saturated <= streaming_next && !row_in_range;
      stage_error.row <= row;
      stage_error.fraction <= fraction;
      stage_error.stamp <= position[POSITION_WIDTH-1:POSITION_FRACTION];
      track_sign <= streaming_next && track_word[15];
      track_rail <= streaming_next && track_word[14];
      track_value <= streaming_next ? track_word[TRACK_VALUE_WIDTH-1:0] : '0;
      dfl_valid <= streaming_next;
    end
  end

  assign dfl_track = {track_sign, {(15 - TRACK_VALUE_WIDTH){track_rail}}, track_value};

  // Configuration applies at once while stopped and at each frame boundary while streaming
  always_ff @(posedge clk_q or negedge reset_n) begin
    if (!reset_n) begin
      frame_seen <= 1'b0;
    end else begin
      frame_seen <= frame_toggle;
    end
  end

  assign config_apply = (state != STREAM) || (frame_toggle != frame_seen);

endmodule
