// Link packer for frames of a header, 512 row words and a trailer on the 64-bit clk_f link.
// A clk_h staging register forms each slot as two words, a row or a trailer and a header. A clk_f
// register captures it in the middle of the clk_h period, and the two clk_f cycles that follow send its
// low and high word. The CRC-32 takes 64 bits a cycle in two stages, the data term of a word and then the
// register update, and the trailer takes its CRC from the update of that same edge.

module bsf_link_packer
  import bsf_pkg::*;
(
  input  logic        clk_h,
  input  logic        clk_h_reset_n,
  input  logic        test_enable,
  input  logic        clk_f,
  input  logic        clk_f_reset_n,
  input  link_slot_t  slot,
  input  logic        stripe_open,
  input  logic        capture_phase_next,
  output logic [63:0] lnk_data,
  output logic        lnk_valid,
  output logic        lnk_sof,
  output logic [15:0] underrun_total_gray,
  output logic [15:0] frame_total_gray,
  output logic        stripe_epoch,
  output logic [15:0] underrun_base,
  output logic [15:0] frame_base
);

  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB8_8320;

  // Bit-serial reflected CRC over 64 bits, least significant bit first
  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 64; i++) begin
      value = {1'b0, value[31:1]} ^ ((value[0] ^ data[i]) ? CRC_POLYNOMIAL : 32'h0);
    end
    return value;
  endfunction

  // The update is linear, so each CRC bit is the parity of fixed word and register bits. Flat parity
  // masks give balanced XOR trees, where the bit-serial form would map to a long chain.
  function automatic logic [32*64-1:0] data_masks();
    logic [31:0] column;
    for (int j = 0; j < 64; j++) begin
      column = crc_update(32'h0, 64'h1 << j);
      for (int i = 0; i < 32; i++) begin
        data_masks[64*i + j] = column[i];
      end
    end
  endfunction

  function automatic logic [32*32-1:0] state_masks();
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column = crc_update(32'h1 << j, 64'h0);
      for (int i = 0; i < 32; i++) begin
        state_masks[32*i + j] = column[i];
      end
    end
  endfunction

  localparam logic [32*64-1:0] CRC_DATA_MASKS = data_masks();
  localparam logic [32*32-1:0] CRC_STATE_MASKS = state_masks();
  localparam logic [31:0] CRC_START_TERM = crc_update(32'hFFFF_FFFF, 64'h0);

  logic [15:0] frame_number;
  logic [15:0] header_number;
  logic [7:0] frame_underruns;
  logic frame_load;
  logic [23:0] frame_fields;
  logic [23:0] frame_fields_next;
  logic [15:0] underrun_count;
  logic [15:0] underrun_count_next;
  logic [15:0] underrun_total;
  logic [15:0] frame_total;
  logic [15:0] underrun_total_next;
  logic [15:0] frame_total_next;
  logic stripe_seen;
  logic stripe_begin;
  logic slot_counted;
  logic [63:0] trailer_word;
  logic [63:0] header_word;

  logic staged_valid;
  logic staged_overhead;
  logic staged_first;
  logic [127:0] staged_payload;

  logic captured_valid;
  logic captured_overhead;
  logic captured_first;
  logic [127:0] captured_payload;

  logic second_word;
  logic [63:0] word;
  logic word_trailer;
  logic word_header;
  logic word_valid;
  logic [31:0] crc;
  logic [31:0] crc_shifted;
  logic [31:0] word_term;
  logic [31:0] crc_term;
  logic crc_term_valid;
  logic crc_term_restart;
  logic [31:0] crc_next;

  // Frame fields
  assign header_number = slot.first ? 16'd0 : frame_number;
  assign trailer_word = {LINK_SYNC, TYPE_TRAILER, frame_underruns, slot.flags, 4'h0, 32'h0};
  assign header_word = {LINK_SYNC, slot.last ? TYPE_END : TYPE_FRAME, header_number, slot.stamp};

  // Frame counts, clocked only by overhead and underrun slots
  assign frame_load = slot.valid && (slot.overhead || (slot.underrun && frame_underruns != 8'hFF));
  assign frame_fields_next = slot.overhead ? {header_number + 16'd1, 8'd0} : {frame_number, frame_underruns + 8'd1};

  for (genvar i = 0; i < 3; i++) begin : g_frame_gate
    logic clk_gated;

    bsf_clock_gate u_gate (
      .clk        (clk_h),
      .enable     (frame_load || !clk_h_reset_n),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated or negedge clk_h_reset_n) begin
      if (!clk_h_reset_n) begin
        frame_fields[8*i +: 8] <= '0;
      end else begin
        frame_fields[8*i +: 8] <= frame_fields_next[8*i +: 8];
      end
    end
  end

  assign {frame_number, frame_underruns} = frame_fields;

  // Staging register
  always_ff @(posedge clk_h or negedge clk_h_reset_n) begin
    if (!clk_h_reset_n) begin
      staged_valid <= 1'b0;
      staged_overhead <= 1'b0;
      staged_first <= 1'b0;
    end else begin
      staged_valid <= slot.valid;
      staged_overhead <= slot.overhead;
      staged_first <= slot.first;
    end
  end

  always_ff @(posedge clk_h) begin
    staged_payload <= slot.overhead ? {header_word, trailer_word} : slot.row;
  end

  // Stripe counters for the pclk side
  // The totals run free and are never cleared, so their Gray codes step by one bit at a time. A stripe
  // start takes them as the bases that the pclk side subtracts and toggles the epoch that tells it so.
  // The underrun count of the stripe stays, to stop the total where the register saturates.
  // The start is taken as the stripe opens, while the last slots of the previous stripe may still be
  // on their way here, so a slot is counted only if it carries the running epoch: slots of the
  // previous stripe that arrive after the start belong to no count that can still be read.
  assign stripe_begin = stripe_open && !stripe_seen;
  assign slot_counted = slot.valid && slot.epoch == stripe_epoch;

  always_comb begin
    underrun_count_next = underrun_count;
    underrun_total_next = underrun_total;
    frame_total_next = frame_total;
    if (stripe_begin) begin
      underrun_count_next = '0;
    end else if (slot_counted && slot.overhead && !slot.first) begin
      frame_total_next = frame_total + 16'd1;
    end else if (slot_counted && !slot.overhead && slot.underrun && underrun_count != 16'hFFFF) begin
      underrun_count_next = underrun_count + 16'd1;
      underrun_total_next = underrun_total + 16'd1;
    end
  end

  always_ff @(posedge clk_h or negedge clk_h_reset_n) begin
    if (!clk_h_reset_n) begin
      stripe_seen <= 1'b0;
      underrun_count <= '0;
      underrun_total <= '0;
      frame_total <= '0;
      underrun_total_gray <= '0;
      frame_total_gray <= '0;
    end else begin
      stripe_seen <= stripe_open;
      underrun_count <= underrun_count_next;
      underrun_total <= underrun_total_next;
      frame_total <= frame_total_next;
      underrun_total_gray <= underrun_total_next ^ (underrun_total_next >> 1);
      frame_total_gray <= frame_total_next ^ (frame_total_next >> 1);
    end
  end

  // Stripe bases, clocked only at a stripe start
  for (genvar i = 0; i < 2; i++) begin : g_underrun_base_gate
    logic clk_gated;

    bsf_clock_gate u_gate (
      .clk        (clk_h),
      .enable     (stripe_begin || !clk_h_reset_n),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated or negedge clk_h_reset_n) begin
      if (!clk_h_reset_n) begin
        underrun_base[8*i +: 8] <= '0;
      end else begin
        underrun_base[8*i +: 8] <= underrun_total[8*i +: 8];
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_frame_base_gate
    logic clk_gated;

    bsf_clock_gate u_gate (
      .clk        (clk_h),
      .enable     (stripe_begin || !clk_h_reset_n),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated or negedge clk_h_reset_n) begin
      if (!clk_h_reset_n) begin
        frame_base[8*i +: 8] <= '0;
      end else begin
        frame_base[8*i +: 8] <= frame_total[8*i +: 8];
      end
    end
  end

  // The epoch toggles, so it takes every edge
  always_ff @(posedge clk_h or negedge clk_h_reset_n) begin
    if (!clk_h_reset_n) begin
      stripe_epoch <= 1'b0;
    end else if (stripe_begin) begin
      stripe_epoch <= ~stripe_epoch;
    end
  end

  // The packer's copy of the clock generator's capture phase (its replica clk_h divider): the same
  // next value, reset and clock, so the two registers always hold the same value. The copy lies beside
  // the capture enables and the word select, which the clock generator in the south band reaches only
  // over some 600 um.
  logic capture_phase;

  always_ff @(posedge clk_f or negedge clk_f_reset_n) begin
    if (!clk_f_reset_n) begin
      capture_phase <= 1'b0;
    end else begin
      capture_phase <= capture_phase_next;
    end
  end

  // Capture in the middle of the clk_h period
  always_ff @(posedge clk_f or negedge clk_f_reset_n) begin
    if (!clk_f_reset_n) begin
      captured_valid <= 1'b0;
      captured_overhead <= 1'b0;
      captured_first <= 1'b0;
    end else begin
      if (capture_phase) begin
        captured_valid <= staged_valid;
        captured_overhead <= staged_overhead;
        captured_first <= staged_first;
      end
    end
  end

  // The payload takes its clock through gates, open on every second clk_f edge
  for (genvar i = 0; i < 16; i++) begin : g_captured_gate
    logic clk_gated;

    bsf_clock_gate u_gate (
      .clk        (clk_f),
      .enable     (capture_phase),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated) begin
      captured_payload[8*i +: 8] <= staged_payload[8*i +: 8];
    end
  end

  // The low word goes out after the capture and the high word at the next capture edge
  assign second_word = capture_phase;
  assign word = second_word ? captured_payload[127:64] : captured_payload[63:0];
  assign word_trailer = captured_overhead && !second_word;
  assign word_header = captured_overhead && second_word;
  assign word_valid = captured_valid && !(word_trailer && captured_first);

  // CRC update
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc_shifted[i] = ^(crc & CRC_STATE_MASKS[32*i +: 32]);
      word_term[i] = ^(word & CRC_DATA_MASKS[64*i +: 64]);
    end
  end

  always_comb begin
    if (!crc_term_valid) begin
      crc_next = crc;
    end else if (crc_term_restart) begin
      crc_next = CRC_START_TERM ^ crc_term;
    end else begin
      crc_next = crc_shifted ^ crc_term;
    end
  end

  always_ff @(posedge clk_f or negedge clk_f_reset_n) begin
    if (!clk_f_reset_n) begin
      crc <= '0;
      crc_term_valid <= 1'b0;
      crc_term_restart <= 1'b0;
    end else begin
      crc <= crc_next;
      crc_term_valid <= captured_valid && !word_trailer;
      crc_term_restart <= word_header;
    end
  end

  always_ff @(posedge clk_f) begin
    crc_term <= word_term;
  end

  // Link outputs
  always_ff @(posedge clk_f or negedge clk_f_reset_n) begin
    if (!clk_f_reset_n) begin
      lnk_data <= '0;
      lnk_valid <= 1'b0;
      lnk_sof <= 1'b0;
    end else begin
      lnk_valid <= word_valid;
      lnk_sof <= captured_valid && word_header;
      if (!word_valid) begin
        lnk_data <= '0;
      end else if (word_trailer) begin
        lnk_data <= {word[63:32], ~crc_next};
      end else begin
        lnk_data <= word;
      end
    end
  end

endmodule
