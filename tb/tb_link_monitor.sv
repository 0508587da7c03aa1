`timescale 1ns/1ps

// Link frame parser with its own CRC-32 and an expected-stream scoreboard
module tb_link_monitor #(
  parameter int MAX_WORDS = 16384,
  parameter int MAX_FRAMES = 32
) (
  input  logic        clk_f,
  input  longint      clk_f_edges,
  input  logic [63:0] lnk_data,
  input  logic        lnk_valid,
  input  logic        lnk_sof
);

  localparam logic [11:0] SYNC = 12'hB5F;
  localparam logic [3:0] TYPE_FRAME = 4'h1;
  localparam logic [3:0] TYPE_END = 4'h2;
  localparam logic [3:0] TYPE_TRAILER = 4'h3;
  localparam int ROW_WORDS = 512;

  typedef enum int {IDLE, ROWS, TRAILER, HEADER, ENDED} parse_state_t;

  int errors = 0;

  // Expected stream of the current stripe, one entry per valid word
  logic [64:0] expected [0:MAX_WORDS-1];
  logic [63:0] expected_mask [0:MAX_WORDS-1];
  int expected_count = 0;
  bit compare = 0;

  // Received stream of the current stripe
  logic [64:0] received [0:MAX_WORDS-1];
  longint received_cycle [0:MAX_WORDS-1];
  int received_count = 0;
  int mismatches = 0;

  // Frames of the current stripe
  int frames = 0;
  logic [15:0] frame_number [0:MAX_FRAMES-1];
  logic [31:0] frame_stamp [0:MAX_FRAMES-1];
  longint frame_start_cycle [0:MAX_FRAMES-1];
  logic [7:0] frame_underruns [0:MAX_FRAMES-1];
  logic [3:0] frame_flags [0:MAX_FRAMES-1];
  int trailers = 0;
  bit end_seen = 0;
  logic [15:0] end_number = 0;
  logic [31:0] end_stamp = 0;

  // Over the whole run
  int stripes = 0;
  int words = 0;
  int crc_checked = 0;
  int max_frame_cycles = 0;

  // Number of the clk_f rising edge that launched the word under the monitor
  longint cycle = 0;

  parse_state_t state = IDLE;
  int row_words = 0;
  logic [31:0] crc = 32'hFFFF_FFFF;

  task automatic report(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.3f ns link (cycle %0d): %s", $realtime, cycle, message);
  endtask

  function automatic logic [31:0] crc32_word(input logic [31:0] crc_in, input logic [63:0] word);
    logic [31:0] value;
    value = crc_in;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      value ^= {24'h0, word[8*byte_index +: 8]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    end
    return value;
  endfunction

  // Forgets the stripe before a new one starts
  task automatic clear_stripe();
    received_count = 0;
    mismatches = 0;
    frames = 0;
    trailers = 0;
    end_seen = 0;
  endtask

  // Drops a stream cut short by a reset
  task automatic abort();
    state = IDLE;
  endtask

  task automatic expect_word(input logic sof, input logic [63:0] data, input logic [63:0] mask);
    if (expected_count < MAX_WORDS) begin
      expected[expected_count] = {sof, data};
      expected_mask[expected_count] = mask;
      expected_count++;
    end
  endtask

  function automatic string describe(input int index);
    int frame;
    int offset;
    frame = index / (ROW_WORDS + 2);
    offset = index % (ROW_WORDS + 2);
    if (offset == 0)
      return $sformatf("word %0d (frame %0d header)", index, frame);
    if (offset == ROW_WORDS + 1)
      return $sformatf("word %0d (frame %0d trailer)", index, frame);
    return $sformatf("word %0d (frame %0d row %0d half %0d)", index, frame, (offset - 1) / 2, (offset - 1) % 2);
  endfunction

  task automatic score(input logic sof, input logic [63:0] data);
    int index;
    index = received_count;
    if (index < MAX_WORDS) begin
      received[index] = {sof, data};
      received_cycle[index] = cycle;
    end
    received_count++;
    if (!compare || index >= expected_count)
      return;

    // The frame of an end header depends on APB timing; the top checks it
    if (sof && data[51:48] == TYPE_END)
      return;
    if (sof !== expected[index][64] || ((data ^ expected[index][63:0]) & expected_mask[index]) != 0) begin
      mismatches++;
      report($sformatf("%s: got sof %0d data %016h, expected sof %0d data %016h (mask %016h)",
                       describe(index), sof, data, expected[index][64], expected[index][63:0],
                       expected_mask[index]));
    end
  endtask

  task automatic take_header(input logic [63:0] data, input bit first);
    if (data[63:52] != SYNC)
      report($sformatf("header sync %03h", data[63:52]));
    if (data[51:48] == TYPE_END) begin
      if (first)
        report("stream opened with an end header");
      end_seen = 1;
      end_number = data[47:32];
      end_stamp = data[31:0];
      if (data[47:32] != frames[15:0])
        report($sformatf("end header number %0d after %0d frames", data[47:32], frames));
      state = ENDED;
      return;
    end
    if (data[51:48] != TYPE_FRAME)
      report($sformatf("header type %0h", data[51:48]));
    if (data[47:32] != frames[15:0])
      report($sformatf("frame number %0d, expected %0d", data[47:32], frames));
    if (frames > 0) begin
      longint spacing;
      spacing = cycle - frame_start_cycle[(frames - 1) % MAX_FRAMES];
      if (spacing % 2 != 0)
        report($sformatf("frame start %0d clk_f cycles after the previous one", spacing));
      if (spacing / 2 > longint'(max_frame_cycles))
        max_frame_cycles = int'(spacing / 2);
    end
    frame_number[frames % MAX_FRAMES] = data[47:32];
    frame_stamp[frames % MAX_FRAMES] = data[31:0];
    frame_start_cycle[frames % MAX_FRAMES] = cycle;
    frames++;
    crc = crc32_word(32'hFFFF_FFFF, data);
    row_words = 0;
    state = ROWS;
  endtask

  task automatic take_trailer(input logic [63:0] data);
    logic [31:0] computed;
    computed = crc ^ 32'hFFFF_FFFF;
    if (data[63:52] != SYNC || data[51:48] != TYPE_TRAILER)
      report($sformatf("trailer expected, got %016h", data));
    if (data[35:32] != 0)
      report($sformatf("trailer reserved bits %0h", data[35:32]));
    if (data[31:0] != computed)
      report($sformatf("frame %0d CRC %08h, computed %08h", frames - 1, data[31:0], computed));
    crc_checked++;
    frame_underruns[(frames - 1) % MAX_FRAMES] = data[47:40];
    frame_flags[(frames - 1) % MAX_FRAMES] = data[39:36];
    trailers++;
    state = HEADER;
  endtask

  always @(negedge clk_f) begin
    logic valid;
    logic sof;
    logic [63:0] data;
    valid = lnk_valid;
    sof = lnk_sof;
    data = lnk_data;
    if (clk_f_edges != cycle + 1)
      report($sformatf("clk_f rising edge %0d seen after rising edge %0d, so a sample was lost", clk_f_edges, cycle));
    cycle = clk_f_edges;

    if (!valid && data != 0)
      report($sformatf("lnk_data %016h while lnk_valid is low", data));
    if (!valid && sof)
      report("lnk_sof while lnk_valid is low");
    if (valid && state == IDLE) begin
      stripes++;
      clear_stripe();
    end
    if (valid) begin
      words++;
      score(sof, data);
    end

    case (state)
      IDLE: begin
        if (valid) begin
          if (!sof)
            report($sformatf("stream opened without lnk_sof: %016h", data));
          take_header(data, 1);
        end
      end
      ENDED: begin
        if (valid)
          report("lnk_valid high after the end header");
        state = IDLE;
      end
      ROWS: begin
        if (!valid)
          report($sformatf("lnk_valid low in frame %0d after %0d row words", frames - 1, row_words));
        else begin
          if (sof)
            report($sformatf("lnk_sof on row word %0d of frame %0d", row_words, frames - 1));
          crc = crc32_word(crc, data);
          row_words++;
          if (row_words == ROW_WORDS)
            state = TRAILER;
        end
      end
      TRAILER: begin
        if (!valid)
          report($sformatf("lnk_valid low where frame %0d trailer belongs", frames - 1));
        else begin
          if (sof)
            report("lnk_sof on a trailer");
          take_trailer(data);
        end
      end
      HEADER: begin
        if (!valid)
          report($sformatf("lnk_valid low where the header after frame %0d belongs", frames - 1));
        else begin
          if (!sof)
            report("header without lnk_sof");
          take_header(data, 0);
        end
      end
    endcase
  end

endmodule
