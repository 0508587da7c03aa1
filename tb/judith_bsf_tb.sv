`timescale 1ns/1ps

// Top-level testbench of judith_bsf; +test=NAME selects the run
module judith_bsf_tb;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] COMMIT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] UNDERRUNS = 12'h014;
  localparam logic [11:0] FRAMES = 12'h018;
  localparam logic [11:0] ID = 12'h01C;
  localparam logic [11:0] PARAMS = 12'h020;
  localparam logic [11:0] STRIPE_START = 12'h040;
  localparam logic [11:0] STEP = 12'h044;
  localparam logic [11:0] ROW_PITCH = 12'h048;
  localparam logic [11:0] ROWS_PER_COUNT = 12'h04C;
  localparam logic [11:0] GAIN_P = 12'h050;
  localparam logic [11:0] GAIN_I = 12'h054;
  localparam logic [11:0] MARGINS = 12'h058;
  localparam logic [11:0] STRIPE_ROWS = 12'h05C;
  localparam logic [11:0] OFFSET01 = 12'h060;
  localparam logic [11:0] OFFSET23 = 12'h064;
  localparam logic [11:0] DELAY0 = 12'h070;

  localparam logic [31:0] ID_VALUE = 32'h4253_0001;
  localparam logic [31:0] MARGINS_RESET = 32'h0010_0020;

  // Estimator word formats of the specification
  localparam int POSITION_FRACTION = 16;
  localparam int VELOCITY_WIDTH = 28;
  localparam int INNOVATION_WIDTH = 20;
  localparam int INNOVATION_SHIFT = 8;
  localparam int ERROR_WIDTH = 26;
  localparam int ERROR_SHIFT = 8;
  localparam int PRODUCT_SHIFT = 28;
  localparam longint POSITION_MASK = (64'sd1 <<< 48) - 1;

  // Link
  localparam logic [11:0] SYNC = 12'hB5F;
  localparam int FRAME_WORDS = 514;

  // Timing relations of the interface: first overhead slot in the clk_h
  // cycle that takes the start error, link word of a slot's address cycle a
  // after clk_f edge 2a + 12
  localparam int FIRST_OVERHEAD_OFFSET = 1;
  localparam int LINK_LATENCY = 12;
  localparam int STAGE_TO_DEFLECTOR = 3;

  // clk_f edges from the edge that samples phase_sync at 1 to the edge that
  // launches the first high phase output
  localparam int PHASE_SYNC_LATENCY = 1;

  localparam int MAX_ROWS = 8192;
  localparam int MAX_EDGES = 16384;

  // Pitch of 64 counts per row, as programmed by the interface's example
  localparam logic [31:0] PITCH_64_ROW_PITCH = 32'h0040_0000;
  localparam logic [31:0] PITCH_64_STEP = 32'h007F_8080;
  localparam logic [31:0] PITCH_64_ROWS_PER_COUNT = 32'h0010_0000;

  string test_name = "workload";
  real period_ns = 5.682;
  int errors = 0;

  // Clocks and test inputs
  logic clk_f = 0;
  logic pclk = 0;
  logic scan_clk = 0;
  bit scan_clock_running = 0;
  bit scan_clock_on_pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic phase_sync = 1;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;

  // Block outputs and driven buses
  logic [127:0] bm_data;
  logic bm_valid;
  logic bm_ready;
  logic bm_phase;
  logic [63:0] lnk_data;
  logic lnk_valid;
  logic lnk_sof;
  logic [31:0] stg_pos;
  logic stg_valid;
  logic stg_phase;
  logic [15:0] dfl_track;
  logic dfl_valid;
  logic dfl_phase;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic [7:0] scan_out;

  // Divided clocks of a neighbour, registered from the phase outputs
  logic bm_phase_sampled = 0;
  logic stg_phase_sampled = 0;
  logic clk_h = 0;
  logic clk_q = 0;

  judith_bsf dut (
    .clk_f(clk_f),
    .rst_n(rst_n),
    .phase_sync(phase_sync),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bm_data(bm_data),
    .bm_valid(bm_valid),
    .bm_ready(bm_ready),
    .bm_phase(bm_phase),
    .lnk_data(lnk_data),
    .lnk_valid(lnk_valid),
    .lnk_sof(lnk_sof),
    .stg_pos(stg_pos),
    .stg_valid(stg_valid),
    .stg_phase(stg_phase),
    .dfl_track(dfl_track),
    .dfl_valid(dfl_valid),
    .dfl_phase(dfl_phase),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq)
  );

  tb_apb_master u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  tb_bitmap_source #(.MAX_ROWS(MAX_ROWS)) u_source (
    .clk_h(clk_h),
    .bm_data(bm_data),
    .bm_valid(bm_valid),
    .bm_ready(bm_ready)
  );

  tb_stage_driver #(.MAX_SAMPLES(MAX_EDGES)) u_stage (
    .clk_q(clk_q),
    .stg_pos(stg_pos),
    .stg_valid(stg_valid)
  );

  tb_link_monitor u_link (
    .clk_f(clk_f),
    .clk_f_edges(u_ports.clk_f_edges),
    .lnk_data(lnk_data),
    .lnk_valid(lnk_valid),
    .lnk_sof(lnk_sof)
  );

  tb_deflector_monitor u_deflector (
    .clk_q(clk_q),
    .dfl_track(dfl_track),
    .dfl_valid(dfl_valid)
  );

  tb_port_monitor u_ports (
    .clk_f(clk_f),
    .clk_h(clk_h),
    .clk_q(clk_q),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .bm_ready(bm_ready),
    .bm_phase(bm_phase),
    .stg_phase(stg_phase),
    .dfl_phase(dfl_phase),
    .lnk_data(lnk_data),
    .lnk_valid(lnk_valid),
    .lnk_sof(lnk_sof),
    .dfl_track(dfl_track),
    .dfl_valid(dfl_valid),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq)
  );

  tb_case_player #(.MAX_ROWS(MAX_ROWS)) u_case (
    .clk_f(clk_f),
    .clk_h(clk_h),
    .clk_q(clk_q),
    .lnk_data(lnk_data),
    .lnk_valid(lnk_valid),
    .lnk_sof(lnk_sof),
    .dfl_track(dfl_track),
    .dfl_valid(dfl_valid),
    .bm_ready(bm_ready)
  );

  // Clock generation
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_f = ~clk_f;
  end

  initial begin
    #3.3;
    forever #10.0 pclk = ~pclk;
  end

  initial
    forever begin
      #20.0;
      if (scan_clock_running)
        scan_clk = ~scan_clk;
      else if (!scan_clock_on_pclk)
        scan_clk = 0;
    end

  // A neighbour registers the phase outputs on clk_f. They are sampled in
  // the middle of the cycle so that the rising edge never races them.
  always @(negedge clk_f) begin
    bm_phase_sampled <= bm_phase;
    stg_phase_sampled <= stg_phase;
  end

  always @(posedge clk_f) begin
    clk_h <= bm_phase_sampled;
    clk_q <= stg_phase_sampled;
  end

  // ------------------------------------------------------------------
  // Reporting

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns %s: %s", $realtime, test_name, message);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endtask

  function automatic int total_errors();
    return errors + u_apb.errors + u_link.errors + u_deflector.errors + u_ports.errors + u_case.errors;
  endfunction

  task automatic finish();
    int total;
    total = total_errors();
    $display("%s: %0d link words, %0d frames checked by CRC, %0d APB transfers, %0d errors",
             test_name, u_link.words, u_link.crc_checked, u_apb.transfers, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog expired");
    finish();
  end

  // ------------------------------------------------------------------
  // Waiting

  task automatic wait_clk_f(input int cycles);
    repeat (cycles) @(posedge clk_f);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // Mid clk_h cycle just before a clk_q rising edge, so that requests made
  // now are taken at that edge
  task automatic align_before_clk_q();
    @(negedge clk_q);
    @(negedge clk_h);
  endtask

  task automatic wait_commit_idle(input string what);
    logic [31:0] data;
    for (int i = 0; i < 200; i++) begin
      u_apb.read(COMMIT, data);
      if (data[0] == 0)
        return;
    end
    fail($sformatf("%s: COMMIT still busy after 200 reads", what));
  endtask

  // The write may wait for a busy commit; returns its wait states
  task automatic commit(output int wait_states);
    logic [31:0] unused;
    logic error;
    u_apb.align();
    u_apb.transfer(1, COMMIT, 32'h1, unused, error, wait_states);
    check(!error, "COMMIT answered with apb_pslverr");
  endtask

  task automatic commit_and_wait(input string what);
    int wait_states;
    commit(wait_states);
    wait_commit_idle(what);
  endtask

  // Trailers of the stripe launched last
  task automatic wait_frames(input int trailers, input string what);
    int guard;
    guard = 0;
    while ((u_link.stripes <= launch_stripes || u_link.trailers < trailers) && guard < 200000) begin
      @(posedge clk_f);
      guard++;
    end
    check(u_link.stripes > launch_stripes, $sformatf("%s: the stripe never started on the link", what));
    check(u_link.trailers >= trailers, $sformatf("%s: %0d trailers, expected %0d", what, u_link.trailers, trailers));
  endtask

  // ------------------------------------------------------------------
  // Resets

  // Both resets asserted at once and released in the middle of a cycle
  task automatic reset_block(input realtime length);
    rst_n = 0;
    presetn = 0;
    u_link.abort();
    #(length);
    @(posedge pclk);
    #7.0;
    presetn = 1;
    @(posedge clk_f);
    #(period_ns * 0.4);
    rst_n = 1;
  endtask

  task automatic wait_running(input string what);
    int guard;
    guard = 0;
    while (!u_ports.running && guard < 1000) begin
      @(posedge clk_f);
      guard++;
    end
    check(u_ports.running, $sformatf("%s: phase outputs never started", what));
    wait_clk_f(8);
  endtask

  // Both resets, then the block ready for a commit
  task automatic restart_block(input string what);
    reset_block(100.0);
    wait_running(what);
    wait_commit_idle(what);
  endtask

  task automatic bring_up();
    #0.5;
    restart_block("bring-up");
  endtask

  // A restarted block for the bench's own stripes
  task automatic restart_defaults(input string what);
    restart_block(what);
    read_params();
    default_configuration();
  endtask

  // ------------------------------------------------------------------
  // Configuration of the bench's own stripes

  logic [31:0] config_stripe_start;
  logic [31:0] config_step;
  logic [31:0] config_row_pitch;
  logic [31:0] config_rows_per_count;
  logic [15:0] config_gain_p;
  logic [15:0] config_gain_i;
  logic [9:0] config_start_margin;
  logic [9:0] config_back_margin;
  logic [23:0] config_stripe_rows;
  logic [8:0] config_offset [0:3];
  logic [3:0] config_delay [0:31];
  int skew_depth = 8;

  // Offsets change from a frame on in the reference
  logic [8:0] later_offset [0:3];
  int later_offset_frame = 1 << 30;

  task automatic default_configuration();
    config_stripe_start = 0;
    config_step = PITCH_64_STEP;
    config_row_pitch = PITCH_64_ROW_PITCH;
    config_rows_per_count = PITCH_64_ROWS_PER_COUNT;
    config_gain_p = 16'h7000;
    config_gain_i = 16'h1000;
    config_start_margin = 32;
    config_back_margin = 16;
    config_stripe_rows = 0;
    foreach (config_offset[g])
      config_offset[g] = 0;
    foreach (config_delay[c])
      config_delay[c] = 0;
    later_offset_frame = 1 << 30;
    stale_from_row = 1 << 30;
    clear_steps();
  endtask

  // STRIPE_ROWS of the next stripes, in the block, the source and the
  // reference alike; 0 for no limit
  task automatic limit_rows(input int rows);
    config_stripe_rows = 24'(rows);
    rows_available = rows == 0 ? MAX_ROWS : rows;
    u_source.stripe_rows = rows;
  endtask

  function automatic logic [31:0] delay_word(input int register_index);
    logic [31:0] word;
    for (int k = 0; k < 8; k++)
      word[4*k +: 4] = config_delay[8*register_index + k];
    return word;
  endfunction

  task automatic write_configuration(input bit enable);
    u_apb.write(STRIPE_START, config_stripe_start);
    u_apb.write(STEP, config_step);
    u_apb.write(ROW_PITCH, config_row_pitch);
    u_apb.write(ROWS_PER_COUNT, config_rows_per_count);
    u_apb.write(GAIN_P, {16'h0, config_gain_p});
    u_apb.write(GAIN_I, {16'h0, config_gain_i});
    u_apb.write(MARGINS, {6'h0, config_back_margin, 6'h0, config_start_margin});
    u_apb.write(STRIPE_ROWS, {8'h0, config_stripe_rows});
    u_apb.write(OFFSET01, {7'h0, config_offset[1], 7'h0, config_offset[0]});
    u_apb.write(OFFSET23, {7'h0, config_offset[3], 7'h0, config_offset[2]});
    for (int i = 0; i < 4; i++)
      u_apb.write(DELAY0 + 12'(4 * i), delay_word(i));
    u_apb.write(CTRL, {31'h0, enable});
  endtask

  // ------------------------------------------------------------------
  // Bitmap rows and stage trajectory

  function automatic logic [3:0] hashed_dose(input int row, input int column, input int seed);
    logic [31:0] value;
    value = row * 32'h9E37_79B1 ^ column * 32'h85EB_CA6B ^ seed * 32'hC2B2_AE35;
    value ^= value >> 15;
    value *= 32'h2C1B_3C6D;
    value ^= value >> 12;
    return value[31:28];
  endfunction

  task automatic fill_rows(input int seed);
    for (int r = 0; r < MAX_ROWS; r++)
      for (int c = 0; c < 32; c++)
        u_source.rows[r][4*c +: 4] = hashed_dose(r, c, seed);
  endtask

  // Position of sample i: a line of the given speed (counts per clk_q with
  // 16 fraction bits) and up to four steps
  logic [31:0] trajectory_origin;
  longint trajectory_speed;
  longint trajectory_speed_offset = 0;
  int trajectory_step_index [0:3];
  int trajectory_step_size [0:3];
  int sample_count;

  task automatic clear_steps();
    trajectory_speed_offset = 0;
    foreach (trajectory_step_index[i]) begin
      trajectory_step_index[i] = 1 << 30;
      trajectory_step_size[i] = 0;
    end
  endtask

  function automatic logic [31:0] trajectory_position(input int i);
    longint position;
    position = longint'(trajectory_origin) + ((longint'(i) * trajectory_speed) >>> 16);
    for (int s = 0; s < 4; s++)
      if (i >= trajectory_step_index[s])
        position += longint'(trajectory_step_size[s]);
    return position[31:0];
  endfunction

  task automatic load_trajectory(input int count);
    u_stage.stop();
    sample_count = count;
    for (int i = 0; i < count; i++)
      u_stage.samples[i] = {1'b1, trajectory_position(i)};
  endtask

  // ------------------------------------------------------------------
  // Reference estimator, from the specification's arithmetic. Entry n holds
  // the error register after clk_q edge n, edge 0 launching sample 0.

  typedef enum int {ACQUIRE, TRACK, STREAM} estimator_state_t;

  bit estimate_start [0:MAX_EDGES-1];
  bit estimate_saturated [0:MAX_EDGES-1];
  int estimate_row [0:MAX_EDGES-1];
  int estimate_fraction [0:MAX_EDGES-1];
  logic [31:0] estimate_stamp [0:MAX_EDGES-1];
  bit estimate_valid [0:MAX_EDGES-1];
  logic [15:0] estimate_track [0:MAX_EDGES-1];
  int estimate_edges = 0;
  int start_edge = -1;

`include "tb_track_tests.svh"

  function automatic longint signed_position(input longint value);
    value &= POSITION_MASK;
    if (value[47])
      value -= 64'sd1 <<< 48;
    return value;
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low = -(64'sd1 <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  task automatic run_estimator(input int edges);
    estimator_state_t state;
    longint position;
    longint velocity;
    longint nominal;
    longint anchor;
    int count;
    logic [32:0] sample_register;
    bit start;
    bit error_start;
    bit error_saturated;
    int error_row;
    int error_fraction;
    logic [31:0] error_stamp;
    bit track_valid;
    logic [15:0] track;

    state = ACQUIRE;
    position = 0;
    velocity = 0;
    nominal = 0;
    anchor = 0;
    count = 0;
    sample_register = 0;
    error_start = 0;
    error_saturated = 0;
    error_row = 0;
    error_fraction = 0;
    error_stamp = 0;
    track_valid = 0;
    track = 0;
    start_edge = -1;
    estimate_edges = edges;

    for (int n = 0; n < edges; n++) begin
      // error register from the state held before the edge
      start = 0;
      if (state != ACQUIRE) begin
        longint error;
        longint product;
        longint rows;
        longint limited;
        bit streaming;
        error = saturate(signed_position(position - nominal) >>> (POSITION_FRACTION - ERROR_SHIFT), ERROR_WIDTH);
        product = error * longint'(config_rows_per_count[25:0]);
        rows = product >>> PRODUCT_SHIFT;
        limited = rows;
        if (limited > 16383)
          limited = 16383;
        if (limited < -16384)
          limited = -16384;
        if (state == TRACK) begin
          logic [31:0] difference;
          difference = 32'(position >> POSITION_FRACTION) - config_stripe_start;
          start = !difference[31];
        end
        streaming = state == STREAM || start;
        error_start = start;
        error_row = streaming ? int'(limited >>> 6) : 0;
        error_fraction = streaming ? int'(limited & 63) : 0;
        error_saturated = streaming && limited != rows;
        error_stamp = 32'(position >> POSITION_FRACTION);
        track_valid = streaming;
        track = streaming ? residual_track(product, limited != rows) : 16'h0;
        estimate_product[n] = product;
      end

      // nominal
      if (start || state == STREAM) begin
        count++;
        if (count == 257) begin
          count = 0;
          anchor = (anchor + 512 * longint'(config_row_pitch)) & POSITION_MASK;
          nominal = anchor;
        end
        else
          nominal = (nominal + longint'(config_step)) & POSITION_MASK;
      end
      else begin
        anchor = longint'(config_stripe_start) << POSITION_FRACTION;
        nominal = anchor;
        count = 0;
      end
      if (start)
        state = STREAM;

      // loop
      if (state == ACQUIRE) begin
        if (sample_register[32]) begin
          position = longint'(sample_register[31:0]) << POSITION_FRACTION;
          velocity = saturate(longint'(config_step), VELOCITY_WIDTH);
          state = TRACK;
        end
      end
      else begin
        longint prediction;
        prediction = (position + velocity) & POSITION_MASK;
        if (sample_register[32]) begin
          longint innovation;
          innovation = signed_position((longint'(sample_register[31:0]) << POSITION_FRACTION) - prediction);
          innovation = saturate(innovation >>> INNOVATION_SHIFT, INNOVATION_WIDTH);
          position = (prediction + ((longint'(config_gain_p) * innovation) >>> INNOVATION_SHIFT)) & POSITION_MASK;
          velocity = saturate(velocity + ((longint'(config_gain_i) * innovation) >>> INNOVATION_SHIFT),
                              VELOCITY_WIDTH);
        end
        else
          position = prediction;
      end

      // input register takes the sample launched at the previous edge
      sample_register = (n >= 1 && n - 1 < sample_count) ? u_stage.samples[n - 1] : 33'h0;

      estimate_start[n] = error_start;
      estimate_saturated[n] = error_saturated;
      estimate_row[n] = error_row;
      estimate_fraction[n] = error_fraction;
      estimate_stamp[n] = error_stamp;
      estimate_valid[n] = track_valid;
      estimate_track[n] = track;
      if (error_start && start_edge < 0)
        start_edge = n;
    end
  endtask

  // ------------------------------------------------------------------
  // Reference link stream

  int rows_available = MAX_ROWS;
  bit reference_late = 0;

  // From this slot row on, every row of the stripe is written (W fixed at
  // rows_available), so the reference can flag stale slots exactly
  int stale_from_row = 1 << 30;
  int reference_underruns [0:63];

  function automatic int first_overhead_cycle();
    return 2 * start_edge + FIRST_OVERHEAD_OFFSET;
  endfunction

  function automatic int overhead_cycle(input int frame);
    return first_overhead_cycle() + 257 * frame;
  endfunction

  function automatic int row_cycle(input int row);
    return first_overhead_cycle() + 1 + row + row / 256;
  endfunction

  // Error register held in clk_h cycle [a, a+1), taken at edge 2n+1
  function automatic int error_edge(input int cycle);
    return (cycle - 1) / 2;
  endfunction

  function automatic int offset_of(input int group, input int row);
    if (row / 256 >= later_offset_frame)
      return int'(later_offset[group]);
    return int'(config_offset[group]);
  endfunction

  function automatic int tap(input int column);
    return int'(config_delay[column]) < skew_depth - 1 ? int'(config_delay[column]) : skew_depth - 1;
  endfunction

  // Lane result of row slot j for one column, and whether its group underran
  // or read below the window. Rows below 0 are zero doses. Before
  // stale_from_row the reference keeps every row inside the window.
  function automatic logic [3:0] lane_dose(input int row, input int column, output bit underrun, output bit stale);
    int edge_index;
    int read_row;
    int lowest_row;
    int a;
    int b;
    int f;
    edge_index = error_edge(row_cycle(row));
    read_row = row + estimate_row[edge_index] + offset_of(column / 8, row);
    f = estimate_fraction[edge_index];
    underrun = read_row + 1 >= rows_available;
    stale = 0;
    if (underrun)
      return 4'h0;
    lowest_row = read_row < 0 ? 0 : read_row;
    if (row >= stale_from_row && read_row + 1 >= 0
        && lowest_row < rows_available - 1024 + int'(config_back_margin)) begin
      stale = 1;
      return 4'h0;
    end
    a = read_row < 0 ? 0 : int'(u_source.rows[read_row][4*column +: 4]);
    b = read_row + 1 < 0 ? 0 : int'(u_source.rows[read_row + 1][4*column +: 4]);
    return 4'((64 * a + (b - a) * f + 32) >>> 6);
  endfunction

  function automatic logic [127:0] link_row(input int row);
    logic [127:0] word;
    bit underrun;
    bit stale;
    word = 0;
    for (int c = 0; c < 32; c++)
      if (row - tap(c) >= 0)
        word[4*c +: 4] = lane_dose(row - tap(c), c, underrun, stale);
    return word;
  endfunction

  function automatic logic [63:0] header_word(input logic [3:0] kind, input int frame);
    return {SYNC, kind, 16'(frame), estimate_stamp[error_edge(overhead_cycle(frame))]};
  endfunction

  // Expected words of frames 0 to frames-1 into the link monitor
  task automatic build_reference(input int frames);
    logic [31:0] crc;
    bit sticky_underrun;
    bit sticky_stale;
    bit sticky_saturated;
    u_link.expected_count = 0;
    sticky_underrun = 0;
    sticky_stale = 0;
    sticky_saturated = 0;
    for (int frame = 0; frame < frames; frame++) begin
      logic [63:0] header;
      int underruns;
      underruns = 0;
      header = header_word(4'h1, frame);
      u_link.expect_word(1, header, '1);
      crc = u_link.crc32_word(32'hFFFF_FFFF, header);
      for (int j = 256 * frame; j < 256 * (frame + 1); j++) begin
        logic [127:0] word;
        bit slot_underrun;
        slot_underrun = 0;
        for (int c = 0; c < 32; c++) begin
          bit underrun;
          bit stale;
          void'(lane_dose(j, c, underrun, stale));
          slot_underrun |= underrun;
          sticky_stale |= stale;
        end
        if (slot_underrun)
          underruns++;
        sticky_underrun |= slot_underrun;
        sticky_saturated |= estimate_saturated[error_edge(row_cycle(j))];
        word = link_row(j);
        u_link.expect_word(0, word[63:0], '1);
        u_link.expect_word(0, word[127:64], '1);
        crc = u_link.crc32_word(crc, word[63:0]);
        crc = u_link.crc32_word(crc, word[127:64]);
      end
      reference_underruns[frame % 64] = underruns;
      u_link.expect_word(0, {SYNC, 4'h3, 8'(underruns > 255 ? 255 : underruns),
                             sticky_saturated, sticky_stale, reference_late, sticky_underrun, 4'h0,
                             crc ^ 32'hFFFF_FFFF}, '1);
    end
  endtask

  // Tracking words from the start edge on
  task automatic build_deflector_reference();
    u_deflector.expected_count = 0;
    for (int n = start_edge; n < estimate_edges; n++)
      if (estimate_valid[n]) begin
        u_deflector.expected[u_deflector.expected_count] = estimate_track[n];
        u_deflector.expected_count++;
      end
  endtask

  // One process computes the reference of every stripe. Called from each
  // stripe instead, it was inlined at every call, which made the C++ of the
  // coverage build too large for the compiler.
  event reference_requested;
  bit reference_busy = 0;
  int reference_edges;
  int reference_frames;

  always @(reference_requested) begin
    run_estimator(reference_edges);
    build_reference(reference_frames);
    build_deflector_reference();
    reference_busy = 0;
  end

  // ------------------------------------------------------------------
  // Own stripes: configure, commit, then sample 0 and the source together

  longint edge_zero = 0;
  realtime edge_zero_time = 0;

  // A line at the nominal speed plus the test's offset and steps; the
  // stripe starts near sample start_sample
  task automatic prepare_stripe(input int start_sample, input int frames, input int seed);
    int edges;
    trajectory_origin = 32'h0100_0000 + 32'(seed) * 32'h0001_3579;
    trajectory_speed = longint'(config_step) + trajectory_speed_offset;
    config_stripe_start = trajectory_position(start_sample) - 32'd20;
    edges = start_sample + 16 + 129 * (frames + 4);
    if (edges > MAX_EDGES)
      edges = MAX_EDGES;
    load_trajectory(edges);

    // two more frames than checked, for a disable that lands late
    reference_edges = edges;
    reference_frames = frames + 2;
    reference_busy = 1;
    -> reference_requested;
    wait (!reference_busy);
    check(start_edge > 0, "reference stripe never starts");
  endtask

  int launch_stripes = 0;

  // Sample 0 on the next clk_q edge. With offer_rows the source restarts at
  // row 0 on that edge; without it the source is left as it is.
  task automatic launch_stripe(input bit offer_rows);
    u_link.clear_stripe();
    launch_stripes = u_link.stripes;
    align_before_clk_q();
    u_stage.start(sample_count);
    if (offer_rows) begin
      u_source.credit_mode = 0;
      u_source.active = 1;
      u_source.restart(MAX_ROWS);
    end
    u_link.compare = 1;
    u_deflector.compare = 1;
    @(posedge clk_q);
    edge_zero = u_ports.clk_f_edges;
    edge_zero_time = $realtime;
  endtask

  task automatic start_stripe(input string what);
    write_configuration(1);
    commit_and_wait(what);
    launch_stripe(1);
  endtask

  // The first header on the link after clk_f edge 2 a0 + 13
  task automatic check_first_header_time(input string what);
    longint expected_cycle;
    expected_cycle = edge_zero + longint'(2 * first_overhead_cycle() + LINK_LATENCY + 1);
    check(u_link.frame_start_cycle[0] == expected_cycle,
          $sformatf("%s: first header after clk_f edge %0d from sample 0, expected %0d", what,
                    u_link.frame_start_cycle[0] - edge_zero, expected_cycle - edge_zero));
  endtask

  task automatic check_words_compared(input int words, input string what);
    check(u_link.received_count >= words,
          $sformatf("%s: %0d link words received, expected at least %0d", what, u_link.received_count, words));
    check(u_link.mismatches == 0, $sformatf("%s: %0d link words differ from the reference", what, u_link.mismatches));
  endtask

  // The first frames of the launched stripe, on time and equal to the reference
  task automatic check_stripe(input int frames, input string what);
    wait_frames(frames, what);
    check_first_header_time(what);
    check_words_compared(frames * FRAME_WORDS, what);
  endtask

  task automatic stream_stripe(input int frames, input string what);
    start_stripe(what);
    check_stripe(frames, what);
  endtask

  task automatic disable_stripe(input string what);
    int frames_before;
    int frames_after;
    int end_number;
    int guard;
    frames_before = u_link.frames;
    u_apb.write(CTRL, 32'h0);
    commit_and_wait(what);
    frames_after = u_link.frames;
    guard = 0;
    while (!u_link.end_seen && guard < 4000) begin
      @(posedge clk_f);
      guard++;
    end
    check(u_link.end_seen, $sformatf("%s: no end header after the disable", what));
    u_stage.stop();
    u_source.active = 0;
    end_number = int'(u_link.end_number);
    check(end_number >= frames_before && end_number <= frames_after + 1,
          $sformatf("%s: end header numbered %0d, disable committed in frames %0d to %0d", what,
                    u_link.end_number, frames_before, frames_after));
    if (overhead_cycle(end_number) < 2 * estimate_edges)
      check(u_link.end_stamp == estimate_stamp[error_edge(overhead_cycle(end_number))],
            $sformatf("%s: end header stamp %08h, expected %08h", what, u_link.end_stamp,
                      estimate_stamp[error_edge(overhead_cycle(end_number))]));
    wait_clk_f(16);
    check(!bm_ready, $sformatf("%s: bm_ready high after the end header", what));
    check(!dfl_valid, $sformatf("%s: dfl_valid high after the end header", what));
  endtask

  // ------------------------------------------------------------------
  // Register helpers

  typedef struct {
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] reset;
  } register_t;

  task automatic read_params();
    logic [31:0] data;
    int build_depth;
    u_apb.read(PARAMS, data);
    check(data[31:4] == 0 && data[3:0] >= 6 && data[3:0] <= 12, $sformatf("PARAMS reads %08h", data));
    skew_depth = int'(data[3:0]);
    // a build at another depth names it, tests/skew_depth
    if ($value$plusargs("skew_depth=%d", build_depth))
      check(skew_depth == build_depth, $sformatf("PARAMS reads depth %0d in a build of depth %0d", skew_depth,
                                                 build_depth));
  endtask

  function automatic logic [31:0] clamped_delays(input logic [31:0] word);
    logic [31:0] result;
    for (int k = 0; k < 8; k++)
      result[4*k +: 4] = int'(word[4*k +: 4]) < skew_depth - 1 ? word[4*k +: 4] : 4'(skew_depth - 1);
    return result;
  endfunction

  // A transfer expected to end with apb_pslverr, read data 0
  task automatic expect_error(input logic write, input logic [11:0] address);
    logic [31:0] data;
    logic error;
    int wait_states;
    u_apb.align();
    u_apb.transfer(write, address, 32'hFFFF_FFFF, data, error, wait_states);
    check(error, $sformatf("%s 0x%03h gave no apb_pslverr", write ? "write" : "read", address));
    check(data == 0, $sformatf("read 0x%03h outside the map gave %08h", address, data));
    check(wait_states == 1, $sformatf("transfer at 0x%03h outside the map took %0d wait states", address, wait_states));
  endtask

  `include "tb_commit_tests.svh"
  `include "tb_scan_reset_tests.svh"

  // ------------------------------------------------------------------
  // Runs

  initial begin
    rst_n = 1;
    presetn = 1;
    default_configuration();
    #0.1;
    case (test_name)
      "registers": begin
        test_registers();
        run_review(2);
      end
      "clocks": test_clocks();
      "core_reset": begin
        test_core_reset();
        run_review(1);
        test_scan_reset();
      end
      "apb_reset": begin
        test_apb_reset();
        run_review(0);
        run_presetn_traffic();
      end
      "flow": test_flow();
      "workload": test_workload();
      "timebase": test_timebase();
      "step": test_step();
      "start": test_start();
      "window": test_window();
      "fraction": test_fraction();
      "enable": test_enable();
      "presetn_traffic": run_presetn_traffic();
      // Tests added since the bench was locked: run_added_test fails on a name it does not know
      default: run_added_test(test_name);
    endcase
    finish();
  end

  // Reset values, masks, clamping, decoding, commit stall and interrupts
  task automatic test_registers();
    register_t writable [12];
    logic [11:0] unmapped [16];
    logic [31:0] data;
    int wait_states;
    int first_wait_states;

    bring_up();
    read_params();

    // reset values
    u_apb.expect_read(CTRL, 0, "CTRL reset");
    u_apb.expect_read(COMMIT, 0, "COMMIT reset");
    u_apb.expect_read(STATUS, 0, "STATUS reset");
    u_apb.expect_read(IRQ_STATUS, 0, "IRQ_STATUS reset");
    u_apb.expect_read(IRQ_ENABLE, 0, "IRQ_ENABLE reset");
    u_apb.expect_read(UNDERRUNS, 0, "UNDERRUNS reset");
    u_apb.expect_read(FRAMES, 0, "FRAMES reset");
    u_apb.expect_read(ID, ID_VALUE, "ID");
    for (int i = 0; i < 4; i++)
      u_apb.expect_read(DELAY0 + 12'(4 * i), 0, "DELAY reset");

    // read and write masks
    writable = '{
      '{CTRL, 32'h0000_0001, 32'h0},
      '{IRQ_ENABLE, 32'h0000_001E, 32'h0},
      '{STRIPE_START, 32'hFFFF_FFFF, 32'h0},
      '{STEP, 32'hFFFF_FFFF, 32'h0},
      '{ROW_PITCH, 32'hFFFF_FFFF, 32'h0},
      '{ROWS_PER_COUNT, 32'h03FF_FFFF, 32'h0},
      '{GAIN_P, 32'h0000_FFFF, 32'h0},
      '{GAIN_I, 32'h0000_FFFF, 32'h0},
      '{MARGINS, 32'h03FF_03FF, MARGINS_RESET},
      '{STRIPE_ROWS, 32'h00FF_FFFF, 32'h0},
      '{OFFSET01, 32'h01FF_01FF, 32'h0},
      '{OFFSET23, 32'h01FF_01FF, 32'h0}
    };
    foreach (writable[i])
      u_apb.expect_read(writable[i].address, writable[i].reset, "reset value");
    foreach (writable[i]) begin
      u_apb.write(writable[i].address, 32'hFFFF_FFFF);
      u_apb.expect_read(writable[i].address, writable[i].mask, "all ones written");
      u_apb.write(writable[i].address, 32'h0);
      u_apb.expect_read(writable[i].address, 32'h0, "zero written");
      u_apb.write(writable[i].address, 32'hA5A5_A5A5);
      u_apb.expect_read(writable[i].address, 32'hA5A5_A5A5 & writable[i].mask, "A5 pattern written");
    end
    foreach (writable[i])
      u_apb.write(writable[i].address, 32'h5A5A_5A5A ^ 32'(i));
    foreach (writable[i])
      u_apb.expect_read(writable[i].address, (32'h5A5A_5A5A ^ 32'(i)) & writable[i].mask, "pattern kept");

    // delays read back clamped to SKEW_DEPTH - 1
    for (int i = 0; i < 4; i++) begin
      logic [31:0] patterns [4];
      patterns = '{32'hFFFF_FFFF, 32'h7654_3210, 32'hFEDC_BA98, 32'h0F1E_2D3C};
      foreach (patterns[p]) begin
        u_apb.write(DELAY0 + 12'(4 * i), patterns[p]);
        u_apb.expect_read(DELAY0 + 12'(4 * i), clamped_delays(patterns[p]), "DELAY clamped");
      end
    end

    // read-only registers ignore writes
    u_apb.write(STATUS, 32'hFFFF_FFFF);
    u_apb.write(IRQ_STATUS, 32'hFFFF_FFFF);
    u_apb.write(UNDERRUNS, 32'hFFFF_FFFF);
    u_apb.write(FRAMES, 32'hFFFF_FFFF);
    u_apb.write(ID, 32'h0);
    u_apb.write(PARAMS, 32'h0);
    u_apb.expect_read(STATUS, 0, "STATUS after a write");
    u_apb.expect_read(IRQ_STATUS, 0, "IRQ_STATUS after writing ones");
    u_apb.expect_read(UNDERRUNS, 0, "UNDERRUNS after a write");
    u_apb.expect_read(FRAMES, 0, "FRAMES after a write");
    u_apb.expect_read(ID, ID_VALUE, "ID after a write");
    u_apb.expect_read(PARAMS, 32'(skew_depth), "PARAMS after a write");

    // address bits 1 and 0 are ignored
    u_apb.expect_read(ID + 12'h1, ID_VALUE, "ID at byte 1");
    u_apb.expect_read(ID + 12'h3, ID_VALUE, "ID at byte 3");
    u_apb.write(STRIPE_START + 12'h2, 32'h1234_5678);
    u_apb.expect_read(STRIPE_START, 32'h1234_5678, "STRIPE_START written at byte 2");

    // addresses outside the map
    unmapped = '{12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h068,
                 12'h06C, 12'h080, 12'h084, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_error(0, unmapped[i]);
      expect_error(1, unmapped[i]);
    end
    foreach (writable[i])
      if (writable[i].address != STRIPE_START)
        u_apb.expect_read(writable[i].address, (32'h5A5A_5A5A ^ 32'(i)) & writable[i].mask,
                          "register after writes outside the map");

    // commit busy and stall
    u_apb.write(CTRL, 32'h0);
    commit(first_wait_states);
    check(first_wait_states == 1, $sformatf("idle COMMIT took %0d wait states", first_wait_states));
    u_apb.expect_read(COMMIT, 32'h1, "COMMIT just after a commit");
    wait_commit_idle("first commit");
    commit(first_wait_states);
    commit(wait_states);
    check(wait_states > 1 && wait_states < 100,
          $sformatf("COMMIT during a busy commit took %0d wait states", wait_states));
    u_apb.write(OFFSET01, 32'h0003_0004);
    wait_commit_idle("second commit");
    commit(wait_states);
    check(wait_states == 1, $sformatf("COMMIT after the busy ones took %0d wait states", wait_states));
    wait_commit_idle("third commit");

    test_interrupts();
  endtask

  // irq follows one pending bit while it is enabled, until a write of 1
  // clears it
  task automatic check_interrupt(input logic [31:0] bit_mask, input logic [31:0] remaining, input string name);
    u_apb.write(IRQ_ENABLE, bit_mask);
    wait_pclk(2);
    check(irq, $sformatf("irq low with %s pending and enabled", name));
    u_apb.write(IRQ_STATUS, bit_mask);
    wait_pclk(2);
    check(!irq, $sformatf("irq high after %s cleared", name));
    u_apb.expect_read(IRQ_STATUS, remaining, $sformatf("IRQ_STATUS after clearing %s", name));
  endtask

  // A stripe with no rows: late start and underruns raise the interrupt
  task automatic test_interrupts();
    logic [31:0] data;
    int trailers;
    default_configuration();
    fill_rows(4);
    u_apb.write(IRQ_ENABLE, 32'h0);
    u_apb.write(IRQ_STATUS, 32'h1E);
    rows_available = 0;
    reference_late = 1;
    prepare_stripe(60, 17, 4);
    write_configuration(1);
    commit_and_wait("interrupts");
    u_source.active = 0;
    launch_stripe(0);

    wait_frames(1, "interrupts");
    while (u_link.received_count % FRAME_WORDS < 200)
      @(posedge clk_f);
    trailers = u_link.trailers;
    u_apb.expect_read(STATUS, 32'h13, "STATUS streaming with late start and underruns");
    u_apb.expect_read(IRQ_STATUS, 32'h12, "IRQ_STATUS after late start and underruns");
    u_apb.expect_read(FRAMES, 32'(trailers), "FRAMES in mid-frame");
    u_apb.read(UNDERRUNS, data);
    check(data > 32'(256 * trailers + 100) && data < 32'(256 * trailers + 256),
          $sformatf("UNDERRUNS reads %0d in the second half of frame %0d", data, trailers));
    check(!irq, "irq high with IRQ_ENABLE 0");

    check_interrupt(32'h10, 32'h02, "UNDERRUN");
    check_interrupt(32'h02, 32'h00, "LATE_START");

    // 17 frames of underruns count past 4096
    check_stripe(17, "interrupts");
    disable_stripe("interrupts");
    wait_pclk(8);
    u_apb.expect_read(STATUS, 32'h12, "STATUS after the end of the stripe");
    u_apb.expect_read(FRAMES, 32'(u_link.trailers), "FRAMES after the end of the stripe");
    u_apb.read(UNDERRUNS, data);
    check(data == 32'(256 * u_link.trailers),
          $sformatf("UNDERRUNS reads %0d after %0d frames without rows", data, u_link.trailers));
    check(!irq, "irq high after the end of the stripe");

    // an enable clears the sticky bits and counters
    rows_available = MAX_ROWS;
    reference_late = 0;
    u_source.active = 1;
    prepare_stripe(300, 1, 5);
    stream_stripe(1, "interrupts, second stripe");
    u_apb.expect_read(STATUS, 32'h01, "STATUS of a clean stripe");
    disable_stripe("interrupts, second stripe");
  endtask

  // Backpressure, STRIPE_ROWS and underruns from a slow source
  task automatic test_flow();
    logic [31:0] data;
    int underruns;
    bring_up();
    read_params();
    fill_rows(6);

    // a source with gaps that fills the buffer to the writer limit before the start
    config_offset = '{40, 0, 130, 7};
    foreach (config_delay[c])
      config_delay[c] = 4'((c * 3) % 8);
    u_source.set_gaps(64, 1, 3);
    prepare_stripe(700, 4, 6);
    stream_stripe(4, "backpressure");
    check(u_source.stalled_cycles > 0, "bm_ready never held back an offered row");
    disable_stripe("backpressure");
    u_source.set_gaps(0, 0, 0);

    // STRIPE_ROWS ends the rows; later slots underrun
    limit_rows(700);
    prepare_stripe(200, 4, 7);
    stream_stripe(4, "stripe rows");
    check(u_source.accepted == 700, $sformatf("%0d rows accepted with STRIPE_ROWS 700", u_source.accepted));
    check(u_source.ready_after_limit == 0, "bm_ready high after STRIPE_ROWS rows");
    disable_stripe("stripe rows");
    wait_pclk(8);
    underruns = 0;
    for (int f = 0; f < u_link.trailers; f++)
      underruns += reference_underruns[f];
    u_apb.expect_read(UNDERRUNS, 32'(underruns), "UNDERRUNS after STRIPE_ROWS");
    u_apb.read(STATUS, data);
    check(data[4:1] == 4'b1000, $sformatf("STATUS %02h after STRIPE_ROWS", data));
    u_apb.expect_read(FRAMES, 32'(u_link.trailers), "FRAMES after STRIPE_ROWS");
    limit_rows(0);

    // the start check with the largest offset in either group of a pair
    check_start_rows('{0, 10, 0, 0}, 60, 9, "start check, group 1 offset 10");
    check_start_rows('{0, 40, 0, 0}, 60, 10, "start check, group 1 offset 40");
    check_start_rows('{0, 0, 0, 40}, 60, 11, "start check, group 3 offset 40");

    // a slow source: every group of a row is the reference or zero
    foreach (config_delay[c])
      config_delay[c] = 0;
    u_source.set_gaps(0, 0, 60);
    prepare_stripe(300, 3, 8);
    start_stripe("slow source");
    u_link.compare = 0;
    wait_frames(3, "slow source");
    check_underrun_rows(3, "slow source");
    disable_stripe("slow source");
    u_source.set_gaps(0, 0, 0);
  endtask

  // A stripe of a few rows, all written long before the start, so LATE_START
  // follows the start check of the specification exactly
  task automatic check_start_rows(input int offsets [4], input int rows, input int seed, input string what);
    int largest;
    int need;
    foreach (config_offset[g]) begin
      config_offset[g] = 9'(offsets[g]);
      config_delay[8 * g] = 4'(g);
    end
    limit_rows(rows);
    reference_late = 0;
    prepare_stripe(250, 1, seed);
    largest = 0;
    foreach (offsets[g])
      if (offsets[g] > largest)
        largest = offsets[g];
    need = largest + estimate_row[start_edge] + 1 + int'(config_start_margin);
    reference_late = rows <= need;
    build_reference(3);
    stream_stripe(1, what);
    check(u_link.frame_flags[0][1] == reference_late,
          $sformatf("%s: LATE_START %0d with %0d rows written and %0d needed", what, u_link.frame_flags[0][1],
                    rows, need + 1));
    disable_stripe(what);
    limit_rows(0);
    reference_late = 0;
    foreach (config_delay[c])
      config_delay[c] = 0;
  endtask

  // Each group of each row matches the reference or was zeroed by an
  // underrun; the trailers count exactly the rows with a zeroed group
  task automatic check_underrun_rows(input int frames, input string what);
    int zeroed_total;
    zeroed_total = 0;
    for (int frame = 0; frame < frames; frame++) begin
      int zeroed;
      zeroed = 0;
      for (int row = 0; row < 256; row++) begin
        logic [127:0] got;
        logic [127:0] expected;
        bit row_zeroed;
        int index;
        index = frame * FRAME_WORDS + 1 + 2 * row;
        got = {u_link.received[index + 1][63:0], u_link.received[index][63:0]};
        expected = link_row(256 * frame + row);
        row_zeroed = 0;
        for (int g = 0; g < 4; g++)
          if (got[32*g +: 32] != expected[32*g +: 32]) begin
            if (got[32*g +: 32] != 0)
              fail($sformatf("%s: frame %0d row %0d group %0d %08h, expected %08h or zeros", what, frame, row,
                             g, got[32*g +: 32], expected[32*g +: 32]));
            row_zeroed = 1;
          end
        if (row_zeroed)
          zeroed++;
      end
      check(int'(u_link.frame_underruns[frame]) == (zeroed > 255 ? 255 : zeroed),
            $sformatf("%s: frame %0d trailer counts %0d underruns, %0d rows zeroed", what, frame,
                      u_link.frame_underruns[frame], zeroed));
      zeroed_total += zeroed;
    end
    check(zeroed_total > 0, $sformatf("%s: no underrun at all", what));
  endtask

  // ------------------------------------------------------------------
  // Cases of the reference model, compared on every cycle

  // Rows offered and not yet accepted, largest before the case's last frame
  int case_backlog = 0;

  task automatic play_case(input string name);
    bit complete;
    int cycles;
    int next_event;
    logic [31:0] data;
    u_case.load(name, complete);
    if (!complete)
      return;
    if (u_case.meta[9] == 0)
      restart_block(name);

    u_stage.stop();
    u_source.active = 0;
    u_source.credit_mode = 0;
    for (int i = 0; i < int'(u_case.meta[0]); i++) begin
      logic [11:0] address;
      address = u_case.config_writes[i][43:32];
      if (address == COMMIT) begin
        int wait_states;
        commit(wait_states);
      end
      else
        u_apb.write(address, u_case.config_writes[i][31:0]);
    end
    wait_commit_idle(name);

    cycles = int'(u_case.meta[1]);
    for (int i = 0; i < cycles; i++)
      u_stage.samples[i] = u_case.stage[i][32:0];
    for (int r = 0; r < int'(u_case.meta[2]); r++)
      u_source.rows[r] = u_case.rows[r];
    for (int k = 0; k < int'(u_case.meta[10]); k++)
      u_source.credit[k] = u_case.offer[k];
    u_link.clear_stripe();
    launch_stripes = u_link.stripes;
    u_link.compare = 0;
    u_deflector.compare = 0;
    case_backlog = 0;

    align_before_clk_q();
    u_stage.start(cycles);
    u_source.start_credits(int'(u_case.meta[10]));
    u_case.arm();
    @(posedge clk_q);
    edge_zero = u_ports.clk_f_edges;
    edge_zero_time = $realtime;

    // timed writes start at their sample's launch edge
    next_event = 0;
    while (!u_case.done()) begin
      if (next_event < int'(u_case.meta[5])
          && u_stage.edges - u_stage.first_edge >= longint'(u_case.timed_writes[next_event][63:48])) begin
        logic [11:0] address;
        address = u_case.timed_writes[next_event][43:32];
        if (address == COMMIT) begin
          int wait_states;
          commit(wait_states);
        end
        else
          u_apb.write(address, u_case.timed_writes[next_event][31:0]);
        next_event++;
      end
      else
        @(posedge clk_f);
      if (u_link.frames < int'(u_case.meta[8]) && u_source.offered - u_source.accepted > case_backlog)
        case_backlog = u_source.offered - u_source.accepted;
    end
    check(next_event == int'(u_case.meta[5]), $sformatf("%s: %0d of %0d timed writes made", name, next_event,
                                                         u_case.meta[5]));
    u_stage.stop();
    u_source.credit_mode = 0;
    u_source.active = 0;

    #2000.0;
    if (u_case.meta[6] != 32'hFFFF_FFFF) begin
      u_apb.read(STATUS, data);
      check(data[4:1] == u_case.meta[6][3:0],
            $sformatf("%s: STATUS[4:1] %h, model %h", name, data[4:1], u_case.meta[6][3:0]));
    end
    if (u_case.meta[7] != 32'hFFFF_FFFF)
      u_apb.expect_read(UNDERRUNS, u_case.meta[7], {name, ": UNDERRUNS"});
    if (u_case.meta[8] != 32'hFFFF_FFFF)
      u_apb.expect_read(FRAMES, u_case.meta[8], {name, ": FRAMES"});
    $display("%s: %0d link, %0d dfl, %0d bm_ready cycles differ from the model", name, u_case.link_mismatches,
             u_case.deflector_mismatches, u_case.ready_mismatches);
  endtask

  // Sustained traffic for throughput and power
  task automatic test_workload();
    #0.5;
    play_case("workload");
    $display("FIGURE frame_cycles %0d", u_link.max_frame_cycles);
    check(u_link.max_frame_cycles > 0 && u_link.max_frame_cycles <= 257,
          $sformatf("frame starts %0d clk_h cycles apart", u_link.max_frame_cycles));
    check(u_link.trailers >= 8, $sformatf("workload sent %0d frames", u_link.trailers));
    check(case_backlog <= 1, $sformatf("up to %0d offered rows waited for bm_ready", case_backlog));
  endtask

  // The error has no step at the frame rate: from the settled loop on, the
  // second difference of the rows applied plus dfl_track stays within the
  // quantization
  task automatic check_no_frame_step(input int first, input int last, input string what);
    real largest;
    largest = 0.0;
    for (int k = first + 1; k < last - 1 && k < u_deflector.received_count - 1; k++) begin
      real second;
      second = total_counts(k + 1) - 2.0 * total_counts(k) + total_counts(k - 1);
      if (second < 0.0)
        second = -second;
      if (second > largest)
        largest = second;
    end
    check(largest <= 4.0, $sformatf("%s: error second difference reaches %0.3f counts", what, largest));
  endtask

  // DR-1: a stage off its nominal line across several frame boundaries
  task automatic test_timebase();
    #0.5;
    play_case("timebase");

    restart_defaults("timebase");
    fill_rows(40);
    config_offset = '{9, 0, 31, 2};
    trajectory_speed_offset = 4096;
    prepare_stripe(200, 4, 40);
    stream_stripe(4, "timebase");
    check_no_frame_step(64, u_deflector.received_count, "timebase");
    disable_stripe("timebase");
  endtask

  // DR-11: the first link word and tracking word that a stage step changes
  task automatic test_step();
    logic [64:0] unstepped [0:2*FRAME_WORDS-1];
    logic [15:0] unstepped_track [0:511];
    int first_word;
    int first_track;
    int step_sample;
    real deflector_delay;
    #0.5;
    play_case("step");
    check(u_case.meta[12] - 4 * u_case.meta[11] == 26 || u_case.meta[12] - 4 * u_case.meta[11] == 28,
          $sformatf("step case: first changed link entry %0d for a step at sample %0d", u_case.meta[12],
                    u_case.meta[11]));

    restart_defaults("step");
    fill_rows(41);

    // reference without the step, then with it
    step_sample = 333;
    prepare_stripe(200, 2, 41);
    for (int i = 0; i < 2 * FRAME_WORDS; i++)
      unstepped[i] = u_link.expected[i];
    for (int i = 0; i < 512; i++)
      unstepped_track[i] = u_deflector.expected[i];
    // GAIN_P takes 7/16 of the step into the position. Of 96 counts that is a
    // whole 42, which leaves the tracking word unchanged at pitch 64, so the
    // step is 97 counts.
    trajectory_step_index[0] = step_sample;
    trajectory_step_size[0] = 97;
    prepare_stripe(200, 2, 41);
    first_word = -1;
    for (int i = 0; i < 2 * FRAME_WORDS && first_word < 0; i++)
      if (unstepped[i] != u_link.expected[i])
        first_word = i;
    first_track = -1;
    for (int i = 0; i < 512 && first_track < 0; i++)
      if (unstepped_track[i] != u_deflector.expected[i])
        first_track = i;
    check(first_word > 0 && first_track > 0, "step changes nothing in the reference");

    stream_stripe(2, "step");
    check(u_link.received_cycle[first_word] - edge_zero == longint'(4 * step_sample + 26)
          || u_link.received_cycle[first_word] - edge_zero == longint'(4 * step_sample + 28),
          $sformatf("step launched at clk_f edge %0d first changes the link after edge %0d", 4 * step_sample,
                    u_link.received_cycle[first_word] - edge_zero));
    deflector_delay = u_deflector.received_time[first_track] - edge_zero_time
                      - ((step_sample + STAGE_TO_DEFLECTOR) * 4 + 2) * period_ns;
    check(deflector_delay < 0.01 && deflector_delay > -0.01,
          $sformatf("step first changes dfl_track %0.3f ns after its launch edge",
                    u_deflector.received_time[first_track] - edge_zero_time - step_sample * 4 * period_ns));
    disable_stripe("step");
  endtask

  // DR-2 and DR-14: prefill early and late, and the start margin
  task automatic test_start();
    #0.5;
    play_case("start_early");
    play_case("start_late");
    play_case("margin");

    // a source that starts only after the stripe start
    restart_defaults("late start");
    fill_rows(42);
    config_offset = '{20, 0, 5, 60};
    reference_late = 1;
    prepare_stripe(60, 2, 42);
    write_configuration(1);
    commit_and_wait("late start");
    u_source.active = 0;
    u_source.restart(MAX_ROWS);
    launch_stripe(0);
    u_link.compare = 0;
    repeat (start_edge + 4) @(posedge clk_q);
    u_source.active = 1;
    wait_frames(2, "late start");
    check(u_link.frame_flags[0][1], "late start: LATE_START not in the first trailer");
    check_underrun_rows(2, "late start");
    disable_stripe("late start");
    reference_late = 0;
  endtask

  // DR-3: window cases of the model, and an offset lowered at a commit
  task automatic test_window();
    #0.5;
    play_case("window");

    restart_defaults("window");
    fill_rows(43);
    config_offset = '{200, 17, 300, 0};
    foreach (config_delay[c])
      config_delay[c] = 4'(c % 3);
    later_offset = '{0, 17, 1, 0};
    later_offset_frame = 2;
    prepare_stripe(700, 4, 43);
    start_stripe("window");
    wait_frames(1, "window");
    while (u_link.received_count < FRAME_WORDS + 20)
      @(posedge clk_f);
    u_apb.write(OFFSET01, 32'h0011_0000);
    u_apb.write(OFFSET23, 32'h0000_0001);
    commit_and_wait("window, offsets lowered");
    check(u_link.trailers == 1, "window: commit not made in frame 1");
    wait_frames(4, "window");
    check_words_compared(4 * FRAME_WORDS, "window");
    check(u_link.frame_flags[3] == 0, $sformatf("window: trailer flags %b after lowering offsets",
                                                 u_link.frame_flags[3]));
    disable_stripe("window");

    // backward steps once the whole stripe is written: the read rows climb
    // back through the bottom of the window one row per slot
    window_bottom(150, 48);
    window_bottom(151, 49);
    window_ahead();
    for (int group = 0; group < 4; group++)
      window_row_zero(group);
  endtask

  // With W at 1024 and B = 1 only row 0 lies below the window. After a step
  // back, one group climbs through row -1 and skips row 0 while the others
  // read far above, so the slots at row -1 alone must set STALE.
  task automatic window_row_zero(input int group);
    string what;
    int minus_one_slots;
    what = $sformatf("window bottom at row 1, group %0d at row -1", group);
    default_configuration();
    fill_rows(51);
    config_back_margin = 1;
    limit_rows(1024);
    config_offset = '{300, 300, 300, 300};
    config_offset[group] = 2;
    prepare_stripe(700, 2, 51);
    trajectory_step_index[0] = start_edge + 57;
    trajectory_step_size[0] = -64 * 151;
    stale_from_row = 20;
    prepare_stripe(700, 2, 51);

    // the reference reads row -1 and never row 0
    minus_one_slots = 0;
    for (int j = stale_from_row; j < 512; j++) begin
      int read_row;
      read_row = j + estimate_row[error_edge(row_cycle(j))] + int'(config_offset[group]);
      check(read_row != 0, $sformatf("%s: the reference reads row 0 in row slot %0d", what, j));
      if (read_row == -1)
        minus_one_slots++;
    end
    check(minus_one_slots > 0, $sformatf("%s: the reference never reads row -1", what));

    stream_stripe(2, what);
    check(u_link.frame_flags[0] == 4'b0100, $sformatf("%s: first trailer flags %b", what, u_link.frame_flags[0]));
    disable_stripe(what);
    limit_rows(0);
    stale_from_row = 1 << 30;
  endtask

  // A stage that runs ahead with B = 1 and a source that keeps up: the writer
  // gains a row a frame on the slots, so the window's bottom rises above the
  // slot row, and it must stay below every read row
  task automatic window_ahead();
    string what;
    what = "window ahead of the slots";
    default_configuration();
    fill_rows(50);
    config_back_margin = 1;
    config_offset = '{0, 1, 0, 5};
    trajectory_speed_offset = 6 * 65536;
    prepare_stripe(700, 6, 50);
    stream_stripe(6, what);
    check(u_link.frame_flags[5] == 0, $sformatf("%s: trailer flags %b", what, u_link.frame_flags[5]));
    disable_stripe(what);
  endtask

  // The writer limit lets the last of the 1,082 rows in by about row slot 65,
  // so from row slot 100 on W stays at STRIPE_ROWS and the window's bottom at
  // STRIPE_ROWS - 1024 + B
  task automatic window_bottom(input int step_rows, input int seed);
    string what;
    int step_edge;
    what = $sformatf("window bottom, step of -%0d rows", step_rows);
    default_configuration();
    fill_rows(seed);
    config_back_margin = 1;
    limit_rows(1082);
    prepare_stripe(700, 2, seed);
    step_edge = start_edge + 60;
    trajectory_step_index[0] = step_edge - 3;
    trajectory_step_size[0] = -64 * step_rows;
    stale_from_row = 100;
    prepare_stripe(700, 2, seed);
    check(estimate_row[step_edge + 40] < -step_rows / 2, $sformatf("%s: the reference error does not step", what));
    stream_stripe(2, what);
    check(u_link.frame_flags[1][2], $sformatf("%s: STALE not in the second trailer", what));
    disable_stripe(what);
    limit_rows(0);
    stale_from_row = 1 << 30;
  endtask

  // DR-4: fraction of the right slot at integer crossings, saturation of the
  // error, and a stage faster than the velocity word holds
  task automatic test_fraction();
    #0.5;
    play_case("fraction");
    play_case("velocity");

    restart_defaults("fraction");
    for (int r = 0; r < MAX_ROWS; r++)
      u_source.rows[r] = r % 2 == 1 ? {32{4'hF}} : 128'h0;
    config_offset = '{0, 3, 100, 1};
    trajectory_speed_offset = 16384;
    trajectory_step_index[0] = 960;
    trajectory_step_size[0] = 300 * 64;
    u_apb.write(IRQ_ENABLE, 32'h08);

    // the buffer is full when the stripe starts, so the jump finds its rows
    prepare_stripe(560, 4, 44);
    stream_stripe(4, "fraction");
    check(u_link.frame_flags[3][3], "fraction: ERR_SAT not in the trailer after the jump");
    u_apb.expect_read(IRQ_STATUS, 32'h08, "fraction: IRQ_STATUS after the jump");
    check(irq, "fraction: irq low after ERR_SAT");
    disable_stripe("fraction");
    test_track();
  endtask

  // DR-7 and DR-8: enable, disable in mid-frame, enable again at delay 7,
  // and a disable during the prefill
  task automatic test_enable();
    int accepted;
    int deflector_stripes;
    int ready_cycles;
    #0.5;
    play_case("enable_a");
    play_case("enable_b");

    restart_defaults("enable");
    fill_rows(45);
    prepare_stripe(100, 2, 45);
    start_stripe("enable");
    wait_frames(1, "enable");
    while (u_link.received_count < FRAME_WORDS + 100)
      @(posedge clk_f);
    disable_stripe("enable, mid-frame disable");
    check(u_link.end_number == 2, $sformatf("enable: end header numbered %0d", u_link.end_number));

    // again without reset: delayed columns start from zeros
    fill_rows(46);
    foreach (config_delay[c])
      config_delay[c] = c % 2 == 1 ? 4'd15 : 4'd0;
    prepare_stripe(100, 2, 46);
    write_configuration(1);
    for (int i = 0; i < 4; i++)
      u_apb.expect_read(DELAY0 + 12'(4 * i), clamped_delays(delay_word(i)), "DELAY 15 read back");
    commit_and_wait("enable again");
    launch_stripe(1);
    check_stripe(2, "enable again");
    disable_stripe("enable again");

    // a disable before the first overhead slot stops the prefill at once and
    // sends nothing on the link, even past the stripe start
    default_configuration();
    fill_rows(47);
    prepare_stripe(400, 1, 47);
    deflector_stripes = u_deflector.stripes;
    start_stripe("prefill disable");
    repeat (100) @(posedge clk_q);
    check(u_source.accepted > 0, "prefill disable: no row accepted in the prefill");
    u_apb.write(CTRL, 32'h0);
    commit_and_wait("prefill disable");
    repeat (2) @(posedge clk_h);
    accepted = u_source.accepted;
    ready_cycles = 0;
    repeat (2 * (start_edge + 200)) begin
      @(posedge clk_h);
      if (bm_ready)
        ready_cycles++;
    end
    check(ready_cycles == 0 && u_source.accepted == accepted,
          $sformatf("prefill disable: bm_ready high in %0d clk_h cycles, %0d rows accepted after the disable",
                    ready_cycles, u_source.accepted - accepted));
    check(u_link.stripes == launch_stripes && u_link.received_count == 0,
          $sformatf("prefill disable: %0d link words after a disable in the prefill", u_link.received_count));
    check(u_deflector.stripes == deflector_stripes, "prefill disable: dfl_valid after a disable in the prefill");
    u_stage.stop();
    u_source.active = 0;

    // the next enable starts from an empty buffer: rows of the stopped
    // prefill would show as rows of another seed
    fill_rows(48);
    prepare_stripe(100, 1, 48);
    stream_stripe(1, "enable after a prefill disable");
    disable_stripe("enable after a prefill disable");
  endtask

  // ------------------------------------------------------------------
  // Clock phase

  // Returns 1 ns after the clk_f rising edge whose number has the residue
  task automatic wait_edge_residue(input int residue, output longint edge_number);
    do begin
      @(posedge clk_f);
      #1.0;
    end while (u_ports.clk_f_edges % 4 != longint'(residue));
    edge_number = u_ports.clk_f_edges;
  endtask

  // phase_sync high for the one clk_f edge numbered sampled_edge
  task automatic pulse_phase_sync(input int residue, output longint sampled_edge);
    longint driven_after;
    wait_edge_residue((residue + 3) % 4, driven_after);
    phase_sync = 1;
    @(posedge clk_f);
    #1.0;
    phase_sync = 0;
    sampled_edge = driven_after + 1;
  endtask

  // rst_n rises a fraction of a period after a clk_f rising edge. A release
  // on the falling edge is made by that edge, after every process it wakes
  // has sampled, because a delay that ends with the clock's own step can make
  // the simulator drop the edge for some of those processes.
  task automatic release_core(input real fraction, output longint edge_number);
    @(posedge clk_f);
    if (fraction == 0.5) begin
      @(negedge clk_f);
      rst_n <= 1;
    end
    else begin
      #(period_ns * fraction);
      rst_n = 1;
    end
    edge_number = u_ports.clk_f_edges;
  endtask

  task automatic assert_core_reset();
    @(posedge clk_f);
    #(period_ns * 0.3);
    rst_n = 0;
    u_link.abort();
  endtask

  // One frame on the phase the dividers run with: the link words keep their
  // clk_f edges relative to the stage samples
  task automatic short_stripe(input int seed, input string what);
    wait_running(what);
    wait_commit_idle(what);
    default_configuration();
    fill_rows(seed);
    config_offset = '{1, 2, 3, 4};
    prepare_stripe(60, 1, seed);
    stream_stripe(1, what);
    disable_stripe(what);
  endtask

  // phase_sync fixes the clk_q phase whatever the reset release cycle
  task automatic test_clocks();
    longint release_edge;
    longint sampled_edge;
    longint ignored_edge;
    int starts;
    scan_clock_running = 1;
    phase_sync = 0;
    #0.5;
    rst_n = 0;
    presetn = 0;
    #100.0;
    @(posedge pclk);
    #7.0;
    presetn = 1;
    release_core(0.4, release_edge);
    wait_clk_f(40);
    check(u_ports.phase_starts == 0, "phase outputs started with phase_sync low");

    pulse_phase_sync(1, sampled_edge);
    wait_clk_f(8);
    check(u_ports.phase_starts == 1 && u_ports.first_phase_edge == sampled_edge + PHASE_SYNC_LATENCY,
          $sformatf("first bm_phase after clk_f edge %0d, phase_sync sampled at edge %0d", u_ports.first_phase_edge,
                    sampled_edge));
    read_params();
    short_stripe(20, "first start");

    // later pulses change nothing
    for (int residue = 0; residue < 4; residue++) begin
      pulse_phase_sync(residue, ignored_edge);
      wait_clk_f(6);
    end
    check(u_ports.phase_starts == 1, "a later phase_sync pulse restarted the dividers");
    short_stripe(21, "after later pulses");

    // each release cycle, with phase_sync pulsed on edges of residue 1
    for (int k = 0; k < 8; k++) begin
      assert_core_reset();
      wait_clk_f(3 + k);
      starts = u_ports.phase_starts;
      // release 4 lands exactly on a clk_f falling edge
      release_core(0.1 + 0.1 * k, release_edge);
      if (k % 2 == 0) begin
        // sampled on the second edge, while the clk_f synchronizer still holds
        @(posedge clk_f);
        #1.0;
        phase_sync = 1;
        @(posedge clk_f);
        #1.0;
        phase_sync = 0;
        wait_clk_f(12);
        check(u_ports.phase_starts == starts,
              $sformatf("phase_sync sampled at edge %0d, before the clk_f reset ends, started the dividers",
                        release_edge + 2));
      end
      else
        wait_clk_f(k);
      pulse_phase_sync(1, sampled_edge);
      wait_clk_f(8);
      check(u_ports.phase_starts == starts + 1 && u_ports.first_phase_edge == sampled_edge + PHASE_SYNC_LATENCY,
            $sformatf("release %0d: first bm_phase after clk_f edge %0d, phase_sync sampled at edge %0d", k,
                      u_ports.first_phase_edge, sampled_edge));
      short_stripe(22 + k, $sformatf("release %0d, phase_sync pulsed", k));
    end

    // phase_sync tied to 1: the clk_f synchronizer releases on the second edge
    // after rst_n, and the third samples phase_sync
    phase_sync = 1;
    for (int k = 0; k < 4; k++) begin
      assert_core_reset();
      wait_clk_f(4 + k);
      release_core(0.2 + 0.2 * k, release_edge);
      wait_clk_f(10);
      check(u_ports.first_phase_edge == release_edge + 3 + PHASE_SYNC_LATENCY,
            $sformatf("phase_sync at 1: first bm_phase after clk_f edge %0d, rst_n released after edge %0d",
                      u_ports.first_phase_edge, release_edge));
      short_stripe(30 + k, $sformatf("release %0d, phase_sync at 1", k));
    end
  endtask

  // ------------------------------------------------------------------
  // Core reset in mid-stream and the first cycle after it

  task automatic test_core_reset();
    logic [31:0] data;
    int stripes;
    int deflector_stripes;
    longint release_edge;
    realtime reset_time;
    bring_up();
    read_params();
    fill_rows(2);
    config_offset = '{5, 60, 0, 33};
    foreach (config_delay[c])
      config_delay[c] = 4'(c % 5);
    prepare_stripe(150, 8, 2);
    start_stripe("core reset");
    wait_frames(1, "core reset");
    while (u_link.received_count < FRAME_WORDS + 300)
      @(posedge clk_f);
    check(u_link.mismatches == 0, "core reset: stream differs before the reset");

    // cut the stripe
    assert_core_reset();
    reset_time = $realtime;
    u_stage.hold(1, 32'h1234_5678);
    u_apb.read(STATUS, data);
    wait_pclk(4);
    u_apb.expect_read(STATUS, 0, "STATUS during rst_n");
    u_apb.expect_read(UNDERRUNS, 0, "UNDERRUNS during rst_n");
    u_apb.expect_read(FRAMES, 0, "FRAMES during rst_n");
    u_apb.expect_read(COMMIT, 1, "COMMIT during rst_n");
    u_apb.expect_read(CTRL, 1, "CTRL during rst_n");
    u_apb.write(OFFSET01, 32'h0007_0003);
    config_offset[0] = 3;
    config_offset[1] = 7;
    stripes = u_link.stripes;
    deflector_stripes = u_deflector.stripes;
    u_source.restart(MAX_ROWS);

    // a write on the release edge, then every port in the first cycle after it
    fork
      u_apb.write(OFFSET23, 32'h0019_000B);
      begin
        @(posedge apb_penable);
        #5.0;
        release_core(0.5, release_edge);
      end
    join
    config_offset[2] = 11;
    config_offset[3] = 25;
    wait_running("core reset");
    repeat (3) @(posedge clk_q);
    u_stage.hold(0, 32'h0);

    // stopped until a new commit
    repeat (300) @(posedge clk_q);
    check(u_link.stripes == stripes && !lnk_valid, "link restarted after rst_n without a commit");
    check(u_deflector.stripes == deflector_stripes, "dfl_valid after rst_n without a commit");
    check(u_source.accepted == 0, $sformatf("%0d rows accepted after rst_n without a commit", u_source.accepted));
    check(bm_valid, "bitmap source not offering");
    wait_commit_idle("reload after rst_n");
    u_apb.expect_read(STATUS, 0, "STATUS after rst_n");
    u_apb.expect_read(CTRL, 1, "CTRL kept through rst_n");
    u_apb.expect_read(OFFSET01, 32'h0007_0003, "OFFSET01 written during rst_n");
    u_apb.expect_read(OFFSET23, 32'h0019_000B, "OFFSET23 written on the release");

    // a new commit starts a stripe from row 0, the row offered since the reset
    prepare_stripe(150, 2, 12);
    write_configuration(1);
    commit_and_wait("core reset, new stripe");
    launch_stripe(0);
    check_stripe(2, "core reset, new stripe");
    disable_stripe("core reset, new stripe");
  endtask

  // ------------------------------------------------------------------
  // APB reset in mid-stream

  // presetn pulse with a transfer whose setup phase is on the first pclk edge
  // after the release. The release lands 1 ps before that edge, or 1 ps after
  // it for a synchronizer that resolves late.
  task automatic apb_reset_with_access(input bit late, input bit write, input string what, output int wait_states);
    logic [31:0] data;
    logic error;
    u_apb.write(MARGINS, 32'h0005_0007);
    u_apb.write(IRQ_ENABLE, 32'h1E);
    @(posedge pclk);
    #3.0;
    presetn = 0;
    wait_pclk(3);
    check(!irq, $sformatf("%s: irq during presetn", what));
    @(posedge pclk);
    #1.0;
    fork
      if (write)
        u_apb.transfer(1, OFFSET01, 32'h00AB_00CD, data, error, wait_states);
      else
        u_apb.transfer(0, MARGINS, 32'h0, data, error, wait_states);
      begin
        #(late ? 19.001 : 18.999);
        presetn = 1;
      end
    join
    check(!error, $sformatf("%s: apb_pslverr", what));
    check(wait_states >= 1 && wait_states <= 8, $sformatf("%s: %0d wait states", what, wait_states));
    if (write)
      u_apb.expect_read(OFFSET01, 32'h00AB_00CD, what);
    else
      check(data == MARGINS_RESET, $sformatf("%s: MARGINS read %08h, expected the reset value", what, data));
    u_apb.expect_read(IRQ_ENABLE, 0, "IRQ_ENABLE after presetn");
    u_apb.expect_read(CTRL, 0, "CTRL after presetn");
    u_apb.expect_read(COMMIT, 0, "COMMIT after presetn");
    if (write)
      u_apb.expect_read(MARGINS, MARGINS_RESET, "MARGINS after presetn");
  endtask

  task automatic test_apb_reset();
    int wait_states;
    int early_read;
    int early_write;
    int late_read;
    int late_write;
    bring_up();
    read_params();
    fill_rows(3);
    config_offset = '{7, 200, 90, 384};
    foreach (config_delay[c])
      config_delay[c] = 4'(7 - c % 8);
    prepare_stripe(300, 6, 3);

    // three commits, the last with the enable and a write just after it
    foreach (config_offset[g])
      config_offset[g] = 11;
    write_configuration(0);
    commit_and_wait("first commit");
    config_offset = '{7, 200, 90, 384};
    write_configuration(0);
    commit_and_wait("second commit");
    u_apb.write(CTRL, 32'h1);
    commit(wait_states);
    u_apb.write(OFFSET01, 32'h0001_0001);
    u_apb.write(OFFSET23, 32'h0001_0001);
    wait_commit_idle("third commit");
    launch_stripe(1);

    wait_frames(1, "apb reset");
    apb_reset_with_access(0, 0, "read, early release", early_read);
    wait_frames(2, "apb reset");
    apb_reset_with_access(0, 1, "write, early release", early_write);
    wait_frames(3, "apb reset");
    apb_reset_with_access(1, 0, "read, late release", late_read);
    wait_frames(4, "apb reset");
    apb_reset_with_access(1, 1, "write, late release", late_write);
`ifdef CROSSING_INJECTION
    // with injection each release is taken on its first edge or the next
    check(late_read >= early_read && late_read <= early_read + 2 && late_write >= early_write
          && late_write <= early_write + 2,
          $sformatf("presetn released after the edge: %0d and %0d wait states, before it: %0d and %0d", late_read,
                    late_write, early_read, early_write));
`else
    check(late_read == early_read + 1 && late_write == early_write + 1,
          $sformatf("presetn released after the edge: %0d and %0d wait states, before it: %0d and %0d", late_read,
                    late_write, early_read, early_write));
`endif
    wait_frames(6, "apb reset");
    check(!u_link.end_seen, "stripe ended by an APB reset");
    check_words_compared(6 * FRAME_WORDS, "apb reset");

    // a commit after the APB reset commits the reset values, which stop the stripe
    commit_and_wait("commit of reset values");
    wait_frames(7, "commit of reset values");
    while (!u_link.end_seen && u_link.frames < 9)
      @(posedge clk_f);
    check(u_link.end_seen, "no end header after committing the reset values");
  endtask

  `include "tb_presetn_tests.svh"
  `include "tb_added_tests.svh"

endmodule
