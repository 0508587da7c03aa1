// APB3 register file, configuration commit and status on pclk.
// Every transfer has one wait state, in which the first access cycle registers the read data or performs
// the write and apb_pready follows in the second. A commit copies the registers into a snapshot without
// reset and raises one four-phase request to the core, and after a core reset the core is sent the snapshot
// again marked as a reload. The handshake belongs to the core reset, so a presetn never cuts a commit in
// flight, and the synchronized presetn blocks the start of a commit, so no COMMIT write in reset reaches
// the core. The status and counter copies and the interrupt edge detector belong to the core reset as
// taken at pclk edges (core_clear_n), which clears them all between two edges: no edge sees them part
// cleared, so a core reset neither raises an interrupt nor lets a read return a count that never was.

module bsf_apb_regs
  import bsf_pkg::*;
(
  input  logic         pclk,
  input  logic         reset_n,
  input  logic         core_reset_n,
  input  logic         core_clear_n,
  input  logic         test_enable,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,
  output config_h_t    snapshot_h,
  output config_q_t    snapshot_q,
  output logic         request,
  output logic         reload,
  input  logic         acknowledge,
  input  logic         reload_done,
  input  core_status_t core_status,
  input  logic [15:0]  underrun_total_gray,
  input  logic [15:0]  frame_total_gray,
  input  logic         stripe_epoch,
  input  logic [15:0]  underrun_base,
  input  logic [15:0]  frame_base
);

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_UNDERRUNS = 12'h014;
  localparam logic [11:0] ADDRESS_FRAMES = 12'h018;
  localparam logic [11:0] ADDRESS_ID = 12'h01C;
  localparam logic [11:0] ADDRESS_PARAMS = 12'h020;
  localparam logic [11:0] ADDRESS_STRIPE_START = 12'h040;
  localparam logic [11:0] ADDRESS_STEP = 12'h044;
  localparam logic [11:0] ADDRESS_ROW_PITCH = 12'h048;
  localparam logic [11:0] ADDRESS_ROWS_PER_COUNT = 12'h04C;
  localparam logic [11:0] ADDRESS_GAIN_P = 12'h050;
  localparam logic [11:0] ADDRESS_GAIN_I = 12'h054;
  localparam logic [11:0] ADDRESS_MARGINS = 12'h058;
  localparam logic [11:0] ADDRESS_STRIPE_ROWS = 12'h05C;
  localparam logic [11:0] ADDRESS_OFFSET01 = 12'h060;
  localparam logic [11:0] ADDRESS_OFFSET23 = 12'h064;
  localparam logic [11:0] ADDRESS_DELAY0 = 12'h070;
  localparam logic [11:0] ADDRESS_DELAY1 = 12'h074;
  localparam logic [11:0] ADDRESS_DELAY2 = 12'h078;
  localparam logic [11:0] ADDRESS_DELAY3 = 12'h07C;
  localparam logic [3:0] DELAY_LIMIT = 4'(SKEW_DEPTH - 1);

  logic [11:0] word_address;
  logic access_first;
  logic commit_write;
  logic commit_busy;
  logic commit_start;
  logic complete;
  logic write_strobe;
  logic mapped;
  logic [31:0] read_value;
  logic epoch_changed;

  logic enable;
  logic [4:1] irq_enable;
  logic [4:1] irq_status;
  logic [31:0] stripe_start;
  logic [31:0] step;
  logic [31:0] row_pitch;
  logic [ROWS_PER_COUNT_WIDTH-1:0] rows_per_count;
  logic [GAIN_WIDTH-1:0] gain_p;
  logic [GAIN_WIDTH-1:0] gain_i;
  logic [9:0] start_margin;
  logic [9:0] back_margin;
  logic [19:0] margins;
  logic [23:0] stripe_rows;
  logic [3:0][8:0] offset;
  logic [35:0] offset_bits;
  logic [17:0] offset_write;
  logic [31:0][DELAY_WIDTH-1:0] delay;
  logic [32*DELAY_WIDTH-1:0] delay_bits;
  logic [8*DELAY_WIDTH-1:0] delay_write;

  logic acknowledge_synced;
  logic reload_done_synced;
  core_status_t status_synced;
  logic [4:1] status_previous;
  logic [15:0] underrun_gray_synced;
  logic [15:0] frame_gray_synced;
  logic epoch_synced;
  logic epoch_seen;
  logic [15:0] underrun_total;
  logic [15:0] frame_total;
  logic [15:0] underrun_total_held;
  logic [15:0] frame_total_held;
  logic [15:0] underrun_base_held;
  logic [15:0] frame_base_held;
  logic [15:0] underrun_count;
  logic [15:0] frame_count;

  // Synchronizers from the core
  bsf_sync2 u_sync_acknowledge (
    .clk     (pclk),
    .reset_n (core_reset_n),
    .data_in (acknowledge),
    .data_out(acknowledge_synced)
  );

  // COMMIT reads busy from a core reset until the core has reloaded
  bsf_sync2 u_sync_reload (
    .clk     (pclk),
    .reset_n (core_reset_n),
    .data_in (reload_done),
    .data_out(reload_done_synced)
  );

  bsf_sync2 #(
    .WIDTH($bits(core_status_t))
  ) u_sync_status (
    .clk     (pclk),
    .reset_n (core_clear_n),
    .data_in (core_status),
    .data_out(status_synced)
  );

  bsf_sync2 #(
    .WIDTH(16)
  ) u_sync_underruns (
    .clk     (pclk),
    .reset_n (core_clear_n),
    .data_in (underrun_total_gray),
    .data_out(underrun_gray_synced)
  );

  bsf_sync2 #(
    .WIDTH(16)
  ) u_sync_frames (
    .clk     (pclk),
    .reset_n (core_clear_n),
    .data_in (frame_total_gray),
    .data_out(frame_gray_synced)
  );

  bsf_sync2 u_sync_epoch (
    .clk     (pclk),
    .reset_n (core_clear_n),
    .data_in (stripe_epoch),
    .data_out(epoch_synced)
  );

  // Gray to binary
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      underrun_total[i] = ^(underrun_gray_synced >> i);
      frame_total[i] = ^(frame_gray_synced >> i);
    end
  end

  // Counts since the stripe start
  // The core's counts run free and a stripe start only takes them as a base and toggles the epoch. The
  // bases change with the epoch and hold still until the next stripe start, so they are taken when the
  // synchronized epoch changes. The totals wait one register to stay in step with the bases, so every
  // read pairs a total and the base of the same stripe.
  always_ff @(posedge pclk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      epoch_seen <= 1'b0;
      underrun_total_held <= '0;
      frame_total_held <= '0;
    end else begin
      epoch_seen <= epoch_synced;
      underrun_total_held <= underrun_total;
      frame_total_held <= frame_total;
    end
  end

  assign epoch_changed = epoch_synced != epoch_seen;

  // Bases, clocked only when the epoch changes
  for (genvar i = 0; i < 2; i++) begin : g_underrun_base_gate
    logic clk_gated;

    bsf_clock_gate u_gate (
      .clk        (pclk),
      .enable     (epoch_changed || !core_clear_n),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated or negedge core_clear_n) begin
      if (!core_clear_n) begin
        underrun_base_held[8*i +: 8] <= '0;
      end else begin
        underrun_base_held[8*i +: 8] <= underrun_base[8*i +: 8];
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_frame_base_gate
    logic clk_gated;

    bsf_clock_gate u_gate (
      .clk        (pclk),
      .enable     (epoch_changed || !core_clear_n),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated or negedge core_clear_n) begin
      if (!core_clear_n) begin
        frame_base_held[8*i +: 8] <= '0;
      end else begin
        frame_base_held[8*i +: 8] <= frame_base[8*i +: 8];
      end
    end
  end

  assign underrun_count = underrun_total_held - underrun_base_held;
  assign frame_count = frame_total_held - frame_base_held;

  // Transfer control
  assign word_address = {apb_paddr[11:2], 2'b00};
  assign access_first = apb_psel && apb_penable && !apb_pready;
  assign commit_write = apb_pwrite && word_address == ADDRESS_COMMIT && apb_pwdata[0];
  assign commit_busy = !core_reset_n || request || acknowledge_synced || !reload_done_synced;
  assign complete = access_first && !(commit_write && commit_busy);
  assign write_strobe = complete && apb_pwrite;
  // Every other effect of a transfer lands on registers that the synchronized presetn holds in reset;
  // the commit's would not, since the snapshot has no reset and the request belongs to the core reset
  assign commit_start = complete && commit_write && reset_n;

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (word_address)
      ADDRESS_CTRL: read_value[0] = enable;
      ADDRESS_COMMIT: read_value[0] = commit_busy;
      ADDRESS_STATUS: read_value[4:0] = status_synced;
      ADDRESS_IRQ_STATUS: read_value[4:1] = irq_status;
      ADDRESS_IRQ_ENABLE: read_value[4:1] = irq_enable;
      ADDRESS_UNDERRUNS: read_value[15:0] = underrun_count;
      ADDRESS_FRAMES: read_value[15:0] = frame_count;
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_PARAMS: read_value[3:0] = 4'(SKEW_DEPTH);
      ADDRESS_STRIPE_START: read_value = stripe_start;
      ADDRESS_STEP: read_value = step;
      ADDRESS_ROW_PITCH: read_value = row_pitch;
      ADDRESS_ROWS_PER_COUNT: read_value[ROWS_PER_COUNT_WIDTH-1:0] = rows_per_count;
      ADDRESS_GAIN_P: read_value[GAIN_WIDTH-1:0] = gain_p;
      ADDRESS_GAIN_I: read_value[GAIN_WIDTH-1:0] = gain_i;
      ADDRESS_MARGINS: read_value = {6'h0, back_margin, 6'h0, start_margin};
      ADDRESS_STRIPE_ROWS: read_value[23:0] = stripe_rows;
      ADDRESS_OFFSET01: read_value = {7'h0, offset[1], 7'h0, offset[0]};
      ADDRESS_OFFSET23: read_value = {7'h0, offset[3], 7'h0, offset[2]};
      ADDRESS_DELAY0, ADDRESS_DELAY1, ADDRESS_DELAY2, ADDRESS_DELAY3: begin
        for (int k = 0; k < 8; k++) begin
          read_value[4*k +: 4] = 4'(delay[{word_address[3:2], 3'(k)}]);
        end
      end
      default: mapped = 1'b0;
    endcase
  end

  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= complete;
      apb_pslverr <= complete && !mapped;
      apb_prdata <= (complete && !apb_pwrite) ? read_value : '0;
    end
  end

  // Register file
  // Each register is clocked only by a write to its own address, through one
  // gate for every eight flops (the fanout limit). The enable and interrupt
  // enable bits are too few to gate.
  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 1'b0;
      irq_enable <= '0;
    end else if (write_strobe && word_address == ADDRESS_CTRL) begin
      enable <= apb_pwdata[0];
    end else if (write_strobe && word_address == ADDRESS_IRQ_ENABLE) begin
      irq_enable <= apb_pwdata[4:1];
    end
  end

  for (genvar i = 0; i < (32 + 7) / 8; i++) begin : g_stripe_start_gate
    localparam int LOW = 8 * i;
    localparam int WIDTH = (32 - LOW < 8) ? 32 - LOW : 8;
    logic clk_gated;

    bsf_clock_gate u_gate (
      .clk        (pclk),
      .enable     ((write_strobe && word_address == ADDRESS_STRIPE_START) || !reset_n),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated or negedge reset_n) begin
      if (!reset_n) begin
        stripe_start[LOW +: WIDTH] <= '0;
      end else begin
        stripe_start[LOW +: WIDTH] <= apb_pwdata[LOW +: WIDTH];
      end
    end
  end

  for (genvar i = 0; i < (32 + 7) / 8; i++) begin : g_step_gate
    localparam int LOW = 8 * i;
    localparam int WIDTH = (32 - LOW < 8) ? 32 - LOW : 8;
    logic clk_gated;

    bsf_clock_gate u_gate (
      .clk        (pclk),
      .enable     ((write_strobe && word_address == ADDRESS_STEP) || !reset_n),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated or negedge reset_n) begin
      if (!reset_n) begin
        step[LOW +: WIDTH] <= '0;
      end else begin
        step[LOW +: WIDTH] <= apb_pwdata[LOW +: WIDTH];
      end
    end
  end

  for (genvar i = 0; i < (32 + 7) / 8; i++) begin : g_row_pitch_gate
    localparam int LOW = 8 * i;
    localparam int WIDTH = (32 - LOW < 8) ? 32 - LOW : 8;
    logic clk_gated;

    bsf_clock_gate u_gate (
      .clk        (pclk),
      .enable     ((write_strobe && word_address == ADDRESS_ROW_PITCH) || !reset_n),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated or negedge reset_n) begin
      if (!reset_n) begin
        row_pitch[LOW +: WIDTH] <= '0;
      end else begin
        row_pitch[LOW +: WIDTH] <= apb_pwdata[LOW +: WIDTH];
      end
    end
  end

  for (genvar i = 0; i < (ROWS_PER_COUNT_WIDTH + 7) / 8; i++) begin : g_rows_per_count_gate
    localparam int LOW = 8 * i;
    localparam int WIDTH = (ROWS_PER_COUNT_WIDTH - LOW < 8) ? ROWS_PER_COUNT_WIDTH - LOW : 8;
    logic clk_gated;

    bsf_clock_gate u_gate (
      .clk        (pclk),
      .enable     ((write_strobe && word_address == ADDRESS_ROWS_PER_COUNT) || !reset_n),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated or negedge reset_n) begin
      if (!reset_n) begin
        rows_per_count[LOW +: WIDTH] <= '0;
      end else begin
        rows_per_count[LOW +: WIDTH] <= apb_pwdata[LOW +: WIDTH];
      end
    end
  end

  for (genvar i = 0; i < (GAIN_WIDTH + 7) / 8; i++) begin : g_gain_p_gate
    localparam int LOW = 8 * i;
    localparam int WIDTH = (GAIN_WIDTH - LOW < 8) ? GAIN_WIDTH - LOW : 8;
    logic clk_gated;

    bsf_clock_gate u_gate (
      .clk        (pclk),
      .enable     ((write_strobe && word_address == ADDRESS_GAIN_P) || !reset_n),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated or negedge reset_n) begin
      if (!reset_n) begin
        gain_p[LOW +: WIDTH] <= '0;
      end else begin
        gain_p[LOW +: WIDTH] <= apb_pwdata[LOW +: WIDTH];
      end
    end
  end

  for (genvar i = 0; i < (GAIN_WIDTH + 7) / 8; i++) begin : g_gain_i_gate
    localparam int LOW = 8 * i;
    localparam int WIDTH = (GAIN_WIDTH - LOW < 8) ? GAIN_WIDTH - LOW : 8;
    logic clk_gated;

    bsf_clock_gate u_gate (
      .clk        (pclk),
      .enable     ((write_strobe && word_address == ADDRESS_GAIN_I) || !reset_n),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated or negedge reset_n) begin
      if (!reset_n) begin
        gain_i[LOW +: WIDTH] <= '0;
      end else begin
        gain_i[LOW +: WIDTH] <= apb_pwdata[LOW +: WIDTH];
      end
    end
  end

  for (genvar i = 0; i < (24 + 7) / 8; i++) begin : g_stripe_rows_gate
    localparam int LOW = 8 * i;
    localparam int WIDTH = (24 - LOW < 8) ? 24 - LOW : 8;
    logic clk_gated;

    bsf_clock_gate u_gate (
      .clk        (pclk),
      .enable     ((write_strobe && word_address == ADDRESS_STRIPE_ROWS) || !reset_n),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated or negedge reset_n) begin
      if (!reset_n) begin
        stripe_rows[LOW +: WIDTH] <= '0;
      end else begin
        stripe_rows[LOW +: WIDTH] <= apb_pwdata[LOW +: WIDTH];
      end
    end
  end

  // Margins, start in the low half of the word and back in the high half
  for (genvar i = 0; i < 3; i++) begin : g_margins_gate
    localparam int LOW = 8 * i;
    localparam int WIDTH = (20 - LOW < 8) ? 20 - LOW : 8;
    logic [19:0] write_value;
    logic [19:0] reset_value;
    logic clk_gated;

    assign write_value = {apb_pwdata[25:16], apb_pwdata[9:0]};
    assign reset_value = {BACK_MARGIN_DEFAULT, START_MARGIN_DEFAULT};

    bsf_clock_gate u_gate (
      .clk        (pclk),
      .enable     ((write_strobe && word_address == ADDRESS_MARGINS) || !reset_n),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated or negedge reset_n) begin
      if (!reset_n) begin
        margins[LOW +: WIDTH] <= reset_value[LOW +: WIDTH];
      end else begin
        margins[LOW +: WIDTH] <= write_value[LOW +: WIDTH];
      end
    end
  end

  assign start_margin = margins[9:0];
  assign back_margin = margins[19:10];

  // Offsets, two to a word, three gates a word
  assign offset_write = {apb_pwdata[24:16], apb_pwdata[8:0]};

  for (genvar i = 0; i < 6; i++) begin : g_offset_gate
    localparam int WORD = i / 3;
    localparam int LOW = 8 * (i % 3);
    localparam int WIDTH = (18 - LOW < 8) ? 18 - LOW : 8;
    logic clk_gated;

    bsf_clock_gate u_gate (
      .clk        (pclk),
      .enable     ((write_strobe && word_address == (WORD == 0 ? ADDRESS_OFFSET01 : ADDRESS_OFFSET23)) || !reset_n),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated or negedge reset_n) begin
      if (!reset_n) begin
        offset_bits[18*WORD + LOW +: WIDTH] <= '0;
      end else begin
        offset_bits[18*WORD + LOW +: WIDTH] <= offset_write[LOW +: WIDTH];
      end
    end
  end

  assign offset = offset_bits;

  // Delays, eight to a word, clamped to the deepest tap
  for (genvar k = 0; k < 8; k++) begin : g_delay_write
    assign delay_write[DELAY_WIDTH*k +: DELAY_WIDTH] = DELAY_WIDTH'((apb_pwdata[4*k +: 4] > DELAY_LIMIT) ? DELAY_LIMIT : apb_pwdata[4*k +: 4]);
  end

  for (genvar word = 0; word < 4; word++) begin : g_delay_word
    for (genvar i = 0; i < DELAY_WIDTH; i++) begin : g_delay_gate
      logic clk_gated;

      bsf_clock_gate u_gate (
        .clk        (pclk),
        .enable     ((write_strobe && word_address == ADDRESS_DELAY0 + 12'(4 * word)) || !reset_n),
        .test_enable(test_enable),
        .clk_gated  (clk_gated)
      );

      always_ff @(posedge clk_gated or negedge reset_n) begin
        if (!reset_n) begin
          delay_bits[8*DELAY_WIDTH*word + 8*i +: 8] <= '0;
        end else begin
          delay_bits[8*DELAY_WIDTH*word + 8*i +: 8] <= delay_write[8*i +: 8];
        end
      end
    end
  end

  // Interrupts on rising edges of the synchronized status bits
  // The status copy and its previous value are cleared together between two edges, so a core reset
  // shows no rise.
  always_ff @(posedge pclk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      status_previous <= '0;
    end else begin
      status_previous <= status_synced[4:1];
    end
  end

  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      if (write_strobe && word_address == ADDRESS_IRQ_STATUS) begin
        irq_status <= (irq_status & ~apb_pwdata[4:1]) | (status_synced[4:1] & ~status_previous);
      end else begin
        irq_status <= irq_status | (status_synced[4:1] & ~status_previous);
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  assign delay = delay_bits;

  // The snapshot has no reset because a presetn must leave the committed configuration in place
  for (genvar i = 0; i < ($bits(config_h_t) + 7) / 8; i++) begin : g_snapshot_h_gate
    localparam int LOW = 8 * i;
    localparam int WIDTH = ($bits(config_h_t) - LOW < 8) ? $bits(config_h_t) - LOW : 8;
    config_h_t write_value;
    logic clk_gated;

    assign write_value = {enable, offset, delay, start_margin, back_margin, stripe_rows};

    bsf_clock_gate u_gate (
      .clk        (pclk),
      .enable     (commit_start),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated) begin
      snapshot_h[LOW +: WIDTH] <= write_value[LOW +: WIDTH];
    end
  end

  for (genvar i = 0; i < ($bits(config_q_t) + 7) / 8; i++) begin : g_snapshot_q_gate
    localparam int LOW = 8 * i;
    localparam int WIDTH = ($bits(config_q_t) - LOW < 8) ? $bits(config_q_t) - LOW : 8;
    config_q_t write_value;
    logic clk_gated;

    assign write_value = {stripe_start, step, row_pitch, rows_per_count, gain_p, gain_i};

    bsf_clock_gate u_gate (
      .clk        (pclk),
      .enable     (commit_start),
      .test_enable(test_enable),
      .clk_gated  (clk_gated)
    );

    always_ff @(posedge clk_gated) begin
      snapshot_q[LOW +: WIDTH] <= write_value[LOW +: WIDTH];
    end
  end

  // Four-phase request
  always_ff @(posedge pclk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      request <= 1'b0;
      reload <= 1'b0;
    end else if (commit_start) begin
      request <= 1'b1;
      reload <= 1'b0;
    end else if (!request && !acknowledge_synced && !reload_done_synced) begin
      request <= 1'b1;
      reload <= 1'b1;
    end else if (request && acknowledge_synced) begin
      request <= 1'b0;
    end
  end

endmodule
