`timescale 1ns/1ps

// Ports of judith_bsf under the core reset: each port's state while rst_n is low and across the release
// edges of its domain's synchronizer, with the port's inputs driven all the while
module judith_bsf_reset_ports_tb;

  real period_ns = 5.682;
  logic rst_n = 1;
  logic presetn = 1;
  logic phase_sync = 0;
  logic scan_mode = 0;
  logic scan_en = 0;

  `include "judith_bsf_ports.svh"
  `include "bench_clocks.svh"

  // Result rows
  localparam int BITMAP = 0;
  localparam int STAGE = 1;
  localparam int DEFLECTOR = 2;
  localparam int LINK = 3;
  localparam int PHASE_SYNC = 4;
  localparam int SCAN = 5;
  localparam int APB = 6;
  localparam int SYNCHRONIZERS = 7;
  localparam int ROWS = 8;

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_UNDERRUNS = 12'h014;
  localparam logic [11:0] ADDRESS_FRAMES = 12'h018;
  localparam logic [11:0] ADDRESS_ID = 12'h01C;
  localparam logic [11:0] ADDRESS_STRIPE_START = 12'h040;
  localparam logic [11:0] ADDRESS_STEP = 12'h044;
  localparam logic [11:0] ADDRESS_ROW_PITCH = 12'h048;
  localparam logic [11:0] ADDRESS_ROWS_PER_COUNT = 12'h04C;
  localparam logic [11:0] ADDRESS_GAIN_P = 12'h050;
  localparam logic [11:0] ADDRESS_GAIN_I = 12'h054;
  localparam logic [11:0] ADDRESS_OFFSET01 = 12'h060;
  localparam logic [11:0] ADDRESS_DELAY0 = 12'h070;
  localparam logic [11:0] ADDRESS_DELAY3 = 12'h07C;

  // phase_sync during and after a reset
  localparam int PLAN_HELD = 0;
  localparam int PLAN_LATE = 1;
  localparam int PLAN_GAP = 2;
  localparam int LATE_EDGE = 9;

  int checks [ROWS];
  int errors [ROWS];
  int error_total = 0;
  int reset_errors [8];
  string row_names [ROWS];

  `define CHECK(row, condition, text) \
    begin \
      checks[row]++; \
      if (!(condition)) begin \
        errors[row]++; \
        error_total++; \
        reset_errors[reset_number]++; \
        if (error_total <= 25) \
          $display("ERROR %0.3f ns: reset %0d: %s: %s", $realtime, reset_number, row_names[row], $sformatf text); \
      end \
    end

  // Reset model of the specification: each synchronizer releases at the second rising edge of its clock
  // after rst_n rises, and its domain acts from the third
  int reset_number = 0;
  int f_edges = 0;
  int h_edges = 0;
  int q_edges = 0;
  int p_edges = 0;
  int presetn_edges = 0;
  int sync_edge = -1;
  int phase_plan = PLAN_HELD;
  bit enabled = 0;
  bit stripe_seen = 0;
  bit first_word_pending = 1;
  bit irq_watch = 0;
  logic irq_at_fall;
  real last_f_edge = 0.0;
  real last_p_edge = 0.0;

  // Records of each reset, for the summary
  int first_row_edge = -1;
  int first_word_edge = -1;
  int first_track_edge = -1;
  int first_divided_edge = -1;
  int f_release = -1;
  int h_release = -1;
  int q_release = -1;
  int p_release = -1;
  int commit_waits = -1;
  int commit_edge = -1;
  string summary [$];

  // Traffic counts
  int rows_taken = 0;
  int rows_written = 0;
  int link_words = 0;
  int link_words_reset = 0;
  int track_words = 0;
  int bitmap_reset_edges = 0;
  int stage_reset_edges = 0;
  int apb_reset_transfers = 0;
  int phase_pulses_ignored = 0;
  real last_row_time = 0.0;
  logic [127:0] taken [$];

  // Pre-edge samples, taken at the falling edge of clk_f ahead of the edge that uses them
  logic pre_bm_valid;
  logic pre_bm_ready;
  logic [127:0] pre_bm_data;
  logic pre_write_go;
  logic [9:0] pre_write_row;
  logic [127:0] pre_row_data;

  initial begin
    row_names[BITMAP] = "bitmap";
    row_names[STAGE] = "stage";
    row_names[DEFLECTOR] = "deflector";
    row_names[LINK] = "link";
    row_names[PHASE_SYNC] = "phase_sync";
    row_names[SCAN] = "scan";
    row_names[APB] = "APB under rst_n";
    row_names[SYNCHRONIZERS] = "synchronizers";
    for (int row = 0; row < ROWS; row++) begin
      checks[row] = 0;
      errors[row] = 0;
    end
    foreach (reset_errors[i])
      reset_errors[i] = 0;
  end

  // Stage on its nominal line at a pitch of 64 counts, 127.5 counts a clk_q cycle
  function automatic logic [31:0] stage_at(input real time_ns);
    return 32'(1000 + $rtoi(time_ns * 127.5 / (4.0 * period_ns)));
  endfunction

  // Edge counts
  always @(posedge clk_f) begin
    last_f_edge = $realtime;
    if (rst_n) begin
      f_edges++;
      if (sync_edge < 0 && f_edges >= 3 && phase_sync === 1'b1) begin
        sync_edge = f_edges;
      end
      if (f_edges <= 2 && phase_sync === 1'b1) begin
        phase_pulses_ignored++;
      end
    end else if (phase_sync === 1'b1) begin
      phase_pulses_ignored++;
    end
  end

  always @(negedge clk_f)
    last_f_edge = $realtime;

  always @(posedge pclk or negedge pclk)
    last_p_edge = $realtime;

  always @(posedge pclk) begin
    if (rst_n)
      p_edges++;
    if (presetn)
      presetn_edges++;
  end

  always @(posedge dut.clk_q) begin
    if (rst_n)
      q_edges++;
    if (!rst_n || q_edges <= 2)
      stage_reset_edges += (stg_valid === 1'b1);
  end

  // Bitmap transfers and stripe buffer writes at each clk_h edge
  always @(posedge dut.clk_h) begin
    if (rst_n) begin
      h_edges++;
    end
    if (!rst_n || h_edges <= 2) begin
      bitmap_reset_edges += (pre_bm_valid === 1'b1);
    end
    if (pre_bm_valid === 1'b1 && pre_bm_ready === 1'b1) begin
      `CHECK(BITMAP, rst_n && h_edges > 2, ("row taken at clk_h edge %0d after release, in reset", h_edges))
      `CHECK(BITMAP, enabled, ("row taken at clk_h edge %0d before an enable", h_edges))
      if (first_row_edge < 0) begin
        first_row_edge = h_edges;
      end
      taken.push_back(pre_bm_data);
      rows_taken++;
      last_row_time = $realtime;
    end
    if (pre_write_go === 1'b1) begin
      `CHECK(BITMAP, taken.size() > 0, ("row %0d written with no row taken", rows_written))
      if (taken.size() > 0) begin
        `CHECK(BITMAP, pre_row_data === taken[0] && pre_write_row === 10'(rows_written),
               ("write of row %0d (address row %0d) is not the row taken in that place", rows_written, pre_write_row))
        void'(taken.pop_front());
      end
      rows_written++;
    end
  end

  // Port states after each clk_f edge
  always @(negedge clk_f) begin
    bit f_reset;
    bit h_reset;
    bit q_reset;
    int cycle;
    logic expect_bm_phase;
    logic expect_stg_phase;
    logic expect_clk_h;
    logic expect_clk_q;

    pre_bm_valid = bm_valid;
    pre_bm_ready = bm_ready;
    pre_bm_data = bm_data;
    pre_write_go = dut.write_go;
    pre_write_row = dut.write_row;
    pre_row_data = dut.row_data;

    if (reset_number > 0) begin
      f_reset = !rst_n || f_edges <= 2;
      h_reset = !rst_n || h_edges <= 2;
      q_reset = !rst_n || q_edges <= 2;

      // Synchronizer outputs against the model
      `CHECK(SYNCHRONIZERS, dut.clk_f_reset_n === (rst_n && f_edges >= 2),
             ("clk_f synchronizer %b after clk_f edge %0d", dut.clk_f_reset_n, f_edges))
      `CHECK(SYNCHRONIZERS, dut.clk_h_reset_n === (rst_n && h_edges >= 2),
             ("clk_h synchronizer %b after clk_h edge %0d", dut.clk_h_reset_n, h_edges))
      `CHECK(SYNCHRONIZERS, dut.clk_q_reset_n === (rst_n && q_edges >= 2),
             ("clk_q synchronizer %b after clk_q edge %0d", dut.clk_q_reset_n, q_edges))
      if (rst_n && f_release < 0 && dut.clk_f_reset_n === 1'b1)
        f_release = f_edges;
      if (rst_n && h_release < 0 && dut.clk_h_reset_n === 1'b1)
        h_release = h_edges;
      if (rst_n && q_release < 0 && dut.clk_q_reset_n === 1'b1)
        q_release = q_edges;

      // Divided clocks and phase outputs from the edge that sampled phase_sync
      expect_bm_phase = 1'b0;
      expect_stg_phase = 1'b0;
      expect_clk_h = 1'b0;
      expect_clk_q = 1'b0;
      if (rst_n && sync_edge >= 0) begin
        cycle = f_edges - sync_edge;
        expect_bm_phase = cycle >= 1 && cycle % 2 == 1;
        expect_stg_phase = cycle >= 1 && (cycle % 4 == 1 || cycle % 4 == 2);
        expect_clk_h = cycle >= 2 && cycle % 2 == 0;
        expect_clk_q = cycle >= 2 && (cycle % 4 == 2 || cycle % 4 == 3);
      end
      `CHECK(BITMAP, bm_phase === expect_bm_phase, ("bm_phase %b after clk_f edge %0d, expected %b", bm_phase, f_edges, expect_bm_phase))
      `CHECK(STAGE, stg_phase === expect_stg_phase, ("stg_phase %b after clk_f edge %0d, expected %b", stg_phase, f_edges, expect_stg_phase))
      `CHECK(DEFLECTOR, dfl_phase === expect_stg_phase, ("dfl_phase %b after clk_f edge %0d, expected %b", dfl_phase, f_edges, expect_stg_phase))
      `CHECK(PHASE_SYNC, dut.clk_h === expect_clk_h && dut.clk_q === expect_clk_q,
             ("clk_h %b clk_q %b after clk_f edge %0d, expected %b %b (phase_sync taken at edge %0d)",
              dut.clk_h, dut.clk_q, f_edges, expect_clk_h, expect_clk_q, sync_edge))
      if (rst_n && first_divided_edge < 0 && dut.clk_h === 1'b1)
        first_divided_edge = f_edges;

      // Bitmap port and the skid buffer behind it
      `CHECK(BITMAP, bm_ready === 1'b0 || bm_ready === 1'b1, ("bm_ready %b", bm_ready))
      if (h_reset) begin
        `CHECK(BITMAP, bm_ready === 1'b0, ("bm_ready %b after clk_h edge %0d, in reset", bm_ready, h_edges))
        `CHECK(BITMAP, dut.u_bitmap.row_valid === 1'b0 && dut.u_bitmap.second_valid === 1'b0 && dut.u_bitmap.rows_accepted === 24'd0,
               ("skid buffer holds a row after clk_h edge %0d, in reset", h_edges))
      end
      if (!enabled) begin
        `CHECK(BITMAP, bm_ready === 1'b0, ("bm_ready %b before an enable", bm_ready))
      end

      // Stage samples reach nothing while the estimator is in reset or idle
      if (q_reset) begin
        `CHECK(STAGE, dut.u_estimator.sample_valid === 1'b0, ("sample register loaded after clk_q edge %0d, in reset", q_edges))
      end
      if (!stripe_seen) begin
        `CHECK(STAGE, dut.u_estimator.state === 2'd0 && dut.u_estimator.position === '0,
               ("estimator state %0d position %h with no stripe open since the reset", dut.u_estimator.state, dut.u_estimator.position))
      end
      if (dut.stripe_open === 1'b1)
        stripe_seen = 1;

      // Deflector port
      `CHECK(DEFLECTOR, dfl_valid === 1'b0 || dfl_valid === 1'b1, ("dfl_valid %b", dfl_valid))
      if (q_reset) begin
        `CHECK(DEFLECTOR, dfl_valid === 1'b0 && dfl_track === 16'h0000,
               ("dfl_valid %b dfl_track %h after clk_q edge %0d, in reset", dfl_valid, dfl_track, q_edges))
      end
      if (dfl_valid !== 1'b1) begin
        `CHECK(DEFLECTOR, dfl_track === 16'h0000, ("dfl_track %h with dfl_valid low", dfl_track))
      end else begin
        `CHECK(DEFLECTOR, enabled, ("dfl_valid before an enable"))
        track_words++;
        if (first_track_edge < 0)
          first_track_edge = q_edges;
      end

      // Link port
      `CHECK(LINK, (lnk_valid === 1'b0 || lnk_valid === 1'b1) && (lnk_sof === 1'b0 || lnk_sof === 1'b1),
             ("lnk_valid %b lnk_sof %b", lnk_valid, lnk_sof))
      if (f_reset) begin
        `CHECK(LINK, lnk_valid === 1'b0 && lnk_sof === 1'b0 && lnk_data === 64'h0,
               ("lnk_valid %b lnk_sof %b lnk_data %h after clk_f edge %0d, in reset", lnk_valid, lnk_sof, lnk_data, f_edges))
      end
      if (lnk_valid !== 1'b1) begin
        `CHECK(LINK, lnk_sof === 1'b0 && lnk_data === 64'h0, ("lnk_sof %b lnk_data %h with lnk_valid low", lnk_sof, lnk_data))
      end else begin
        `CHECK(LINK, enabled, ("link word %h before an enable", lnk_data))
        if (first_word_pending) begin
          // The first word of a stripe is the header of frame 0
          `CHECK(LINK, lnk_sof === 1'b1 && lnk_data[63:52] === 12'hB5F && lnk_data[51:48] === 4'h1 && lnk_data[47:32] === 16'h0,
                 ("first word after the reset %h sof %b is not the header of frame 0", lnk_data, lnk_sof))
          `CHECK(STAGE, lnk_data[31:0] <= stage_at($realtime) && lnk_data[31:0] + 32'd8000 >= stage_at($realtime),
                 ("first stamp %0d against a stage at %0d", lnk_data[31:0], stage_at($realtime)))
          first_word_pending = 0;
          first_word_edge = f_edges;
        end
        link_words++;
        link_words_reset++;
      end

      // Scan ports in the functional mode
      `CHECK(SCAN, scan_out === 8'h00, ("scan_out %h in the functional mode", scan_out))
    end
  end

  // The interrupt keeps its level through rst_n
  always @(negedge pclk)
    if (reset_number > 0) begin
      `CHECK(SYNCHRONIZERS, dut.pclk_core_reset_n === (rst_n && p_edges >= 2),
             ("pclk core-reset synchronizer %b after pclk edge %0d", dut.pclk_core_reset_n, p_edges))
      `CHECK(SYNCHRONIZERS, dut.pclk_reset_n === (presetn && presetn_edges >= 2),
             ("presetn synchronizer %b after pclk edge %0d", dut.pclk_reset_n, presetn_edges))
      if (rst_n && p_release < 0 && dut.pclk_core_reset_n === 1'b1)
        p_release = p_edges;
      if (irq_watch && !rst_n) begin
        `CHECK(APB, irq === irq_at_fall, ("irq %b, %b when rst_n fell", irq, irq_at_fall))
      end
    end

  // Bitmap source and stage: in reset, and up to the release edge of their domain, valid high with new
  // data every clk_f cycle and samples far off the stage
  always @(posedge clk_f) begin
    #1.0;
    bm_data = {$urandom, $urandom, $urandom, $urandom};
    scan_in = 8'($urandom);
    if (!rst_n || h_edges < 2) begin
      bm_valid = 1;
    end else begin
      bm_valid = ($urandom % 8) != 0;
    end
    if (!rst_n || q_edges < 2) begin
      stg_valid = 1;
      stg_pos = 32'h8000_0000 | 32'($urandom);
    end else begin
      stg_valid = ($urandom % 16) != 0;
      stg_pos = stage_at($realtime);
    end
  end

  // Scan clock runs in the functional mode too
  initial
    forever #20.0 scan_clk = ~scan_clk;

  // phase_sync for the next clk_f edge
  task automatic drive_phase_sync();
    int next_edge;
    next_edge = rst_n ? f_edges + 1 : 0;
    case (phase_plan)
      PLAN_HELD: phase_sync = 1;
      // 1 at the edge ahead of the release and at the release edge, then 0 until LATE_EDGE
      PLAN_LATE: phase_sync = next_edge == 0 ? 1'($urandom) : next_edge <= 2 ? 1'b1 : next_edge < LATE_EDGE ? 1'b0
                            : next_edge == LATE_EDGE ? 1'b1 : 1'($urandom);
      // 0 at the release edge, 1 on either side
      default: phase_sync = next_edge == 0 ? 1'($urandom) : next_edge == 2 ? 1'b0 : next_edge <= 3 ? 1'b1 : 1'($urandom);
    endcase
  endtask

  always @(negedge clk_f)
    drive_phase_sync();

  // APB master. waits counts the access cycles ahead of the one that ends with apb_pready.
  event apb_setup;
  int access_edge;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output int waits);
    logic ready;
    logic error;
    @(posedge pclk);
    #1.0;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_psel = 1;
    apb_penable = 0;
    -> apb_setup;
    @(posedge pclk);
    #1.0;
    apb_penable = 1;
    waits = 0;
    access_edge = -1;
    forever begin
      @(negedge pclk);
      if (access_edge < 0)
        access_edge = rst_n ? p_edges + 1 : 0;
      ready = apb_pready;
      error = apb_pslverr;
      read_data = apb_prdata;
      @(posedge pclk);
      if (ready === 1'b1)
        break;
      `CHECK(APB, ready === 1'b0, ("apb_pready %b", ready))
      waits++;
      if (waits > 2000)
        break;
    end
    `CHECK(APB, error === 1'b0, ("apb_pslverr at %h", address))
    if (!rst_n)
      apb_reset_transfers++;
    #1.0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int waits;
    apb_transfer(1, address, data, unused, waits);
    `CHECK(APB, waits == 1, ("write of %h to %h took %0d wait states", data, address, waits))
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int waits;
    apb_transfer(0, address, 32'h0, data, waits);
    `CHECK(APB, waits == 1, ("read of %h took %0d wait states", address, waits))
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    `CHECK(APB, data === expected, ("read %h from %h, expected %h", data, address, expected))
  endtask

  // A COMMIT write, held while a commit or the reload after a core reset is busy
  task automatic apb_commit();
    logic [31:0] unused;
    apb_transfer(1, ADDRESS_COMMIT, 32'h1, unused, commit_waits);
    commit_edge = rst_n ? p_edges : 0;
    `CHECK(APB, commit_waits < 2000, ("COMMIT never completed"))
    // Completion needs the core out of reset and its reload acknowledged
    `CHECK(APB, rst_n && q_edges > 2 && p_edges > 2, ("COMMIT completed at pclk edge %0d, clk_q edge %0d after release", p_edges, q_edges))
    enabled = 1;
  endtask

  // rst_n changes clear of every clock edge, so that no edge meets it in the same time step
  task automatic clear_of_edges();
    while ($realtime - last_f_edge < 0.2 || last_f_edge + period_ns / 2.0 - $realtime < 0.2
           || $realtime - last_p_edge < 0.2 || last_p_edge + 10.0 - $realtime < 0.2)
      #0.1;
  endtask

  task automatic start_counts();
    f_edges = 0;
    h_edges = 0;
    q_edges = 0;
    p_edges = 0;
    sync_edge = -1;
  endtask

  // rst_n falls in mid-traffic
  task automatic core_reset_assert(input int plan);
    wait (link_words_reset > 300);
    @(posedge clk_f);
    #1.0;
    clear_of_edges();
    `CHECK(LINK, lnk_valid === 1'b1, ("rst_n not in mid-traffic: lnk_valid %b", lnk_valid))
    `CHECK(DEFLECTOR, dfl_valid === 1'b1, ("rst_n not in mid-traffic: dfl_valid %b", dfl_valid))
    `CHECK(BITMAP, $realtime - last_row_time < 200.0, ("rst_n not in mid-traffic: no row for %0.1f ns", $realtime - last_row_time))
    reset_number++;
    irq_at_fall = irq;
    irq_watch = 1;
    phase_plan = plan;
    rst_n = 0;
    start_counts();
    enabled = 0;
    stripe_seen = 0;
    first_word_pending = 1;
    link_words_reset = 0;
    taken.delete();
    rows_written = 0;
    first_row_edge = -1;
    first_word_edge = -1;
    first_track_edge = -1;
    first_divided_edge = -1;
    f_release = -1;
    h_release = -1;
    q_release = -1;
    p_release = -1;
    commit_waits = -1;
    commit_edge = -1;
  endtask

  task automatic core_reset_release();
    clear_of_edges();
    rst_n = 1;
    start_counts();
    drive_phase_sync();
  endtask

  // The release on clk_f, one ns after a rising edge
  task automatic core_reset_release_f();
    @(posedge clk_f);
    #1.0;
    core_reset_release();
  endtask

  // Reads while rst_n is low: status copies read 0, IRQ_STATUS keeps its bits, COMMIT reads busy, and
  // register writes are served
  task automatic reset_reads(input logic [31:0] irq_status_before, input logic [31:0] delay_value);
    logic [31:0] data;
    apb_expect(ADDRESS_STATUS, 32'h0);
    apb_expect(ADDRESS_UNDERRUNS, 32'h0);
    apb_expect(ADDRESS_FRAMES, 32'h0);
    apb_expect(ADDRESS_COMMIT, 32'h1);
    apb_expect(ADDRESS_ID, 32'h4253_0001);
    apb_read(ADDRESS_IRQ_STATUS, data);
    `CHECK(APB, (data & irq_status_before) === irq_status_before, ("IRQ_STATUS %h lost bits of %h", data, irq_status_before))
    apb_write(ADDRESS_DELAY3, delay_value);
    apb_expect(ADDRESS_DELAY3, delay_value);
    apb_expect(ADDRESS_IRQ_STATUS, data);
  endtask

  // The stripe start a little ahead of the stage, so that the next stripe starts near it
  task automatic aim_stripe_start();
    apb_write(ADDRESS_STRIPE_START, stage_at($realtime) + 32'd2000);
  endtask

  // Streaming after the enable: rows taken, link words and tracking words
  task automatic expect_stream();
    int rows_before;
    int tracks_before;
    real start;
    rows_before = rows_taken;
    tracks_before = track_words;
    start = $realtime;
    while (link_words_reset < 600 && $realtime - start < 10000.0)
      #100.0;
    `CHECK(LINK, link_words_reset >= 600, ("%0d link words in 10 us after the enable", link_words_reset))
    `CHECK(BITMAP, rows_taken > rows_before, ("no row taken after the enable"))
    `CHECK(DEFLECTOR, track_words > tracks_before, ("no tracking word after the enable"))
  endtask

  task automatic record_reset(input string what);
    summary.push_back($sformatf("RESET %0d | %s | %0d %0d %0d %0d | %0d | %0d | %0d | %0d | %0d | %0d | %0d",
                               reset_number, what, f_release, h_release, q_release, p_release, sync_edge, first_divided_edge,
                               commit_waits, commit_edge, first_row_edge, first_word_edge, first_track_edge));
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] irq_status_before;
    int waits;
    int seed;

    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // Both resets assert with an edge, so that every asynchronous reset acts
    #0.5;
    rst_n = 0;
    presetn = 0;
    presetn_edges = 0;
    reset_number = 1;
    start_counts();
    phase_plan = PLAN_HELD;
    #100.0;
    clear_of_edges();
    presetn = 1;
    presetn_edges = 0;
    #50.0;

    // Reset 1, from power-up: the register file is served while rst_n is low, and the COMMIT waits
    apb_expect(ADDRESS_COMMIT, 32'h1);
    apb_expect(ADDRESS_STATUS, 32'h0);
    apb_write(ADDRESS_STEP, 32'h007F_8080);
    apb_write(ADDRESS_ROW_PITCH, 32'h0040_0000);
    apb_write(ADDRESS_ROWS_PER_COUNT, 32'h0010_0000);
    apb_write(ADDRESS_GAIN_P, 32'h0000_7000);
    apb_write(ADDRESS_GAIN_I, 32'h0000_1000);
    apb_write(ADDRESS_OFFSET01, 32'h0003_0001);
    apb_write(ADDRESS_DELAY0, 32'h0054_3210);
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_001E);
    apb_write(ADDRESS_CTRL, 32'h1);
    apb_expect(ADDRESS_CTRL, 32'h1);
    aim_stripe_start();
    irq_watch = 0;
    fork
      apb_commit();
      begin
        #300.0;
        core_reset_release_f();
      end
    join
    expect_stream();
    record_reset("power-up; phase_sync 1 throughout; COMMIT written in reset");

    // Status bits of the first stripe, kept through every core reset
    wait (link_words_reset > 1100);
    apb_read(ADDRESS_FRAMES, data);
    `CHECK(APB, data != 0, ("FRAMES %0d after two frames", data))
    apb_read(ADDRESS_IRQ_STATUS, irq_status_before);
    `CHECK(APB, irq_status_before != 0, ("no IRQ_STATUS bit to keep through the reset"))

    // Reset 2: phase_sync at the edge ahead of the release and at the release edge, then at edge 9
    core_reset_assert(PLAN_LATE);
    reset_reads(irq_status_before, 32'h0123_4501);
    aim_stripe_start();
    fork
      apb_commit();
      begin
        #200.0;
        core_reset_release_f();
      end
    join
    expect_stream();
    record_reset("mid-frame; phase_sync 1 at edges 1 and 2, 0 to edge 8, 1 at 9; COMMIT written in reset");

    // Reset 3: a read whose first access cycle ends at the first pclk edge after rst_n rises, and no
    // commit, so nothing streams after the reload
    apb_read(ADDRESS_IRQ_STATUS, irq_status_before);
    core_reset_assert(PLAN_HELD);
    reset_reads(irq_status_before, 32'h0012_3450);
    fork
      apb_read(ADDRESS_STATUS, data);
      begin
        @(apb_setup);
        @(posedge pclk);
        #2.0;
        core_reset_release();
      end
    join
    `CHECK(APB, access_edge == 1 && data === 32'h0, ("status read at pclk edge %0d read %h", access_edge, data))
    waits = 0;
    do begin
      apb_read(ADDRESS_COMMIT, data);
      waits++;
    end while (data[0] === 1'b1 && waits < 100);
    `CHECK(APB, data === 32'h0, ("COMMIT still busy %0d reads after the release", waits))
    `CHECK(APB, waits >= 2 && q_edges > 2, ("COMMIT idle at read %0d, clk_q edge %0d after the release", waits, q_edges))
    #3000.0;
    `CHECK(LINK, link_words_reset == 0, ("%0d link words with no commit after the reset", link_words_reset))
    `CHECK(BITMAP, first_row_edge < 0, ("row taken with no commit after the reset"))
    aim_stripe_start();
    apb_commit();
    expect_stream();
    record_reset("mid-frame; phase_sync 1 throughout; a read ends its access at pclk edge 1; COMMIT 3 us after the reload");

    // Reset 4: a read whose first access cycle ends at the release edge of the pclk synchronizer, then a
    // COMMIT that waits for the reload
    apb_read(ADDRESS_IRQ_STATUS, irq_status_before);
    core_reset_assert(PLAN_GAP);
    reset_reads(irq_status_before, 32'h0054_3210);
    aim_stripe_start();
    fork
      apb_read(ADDRESS_STATUS, data);
      begin
        @(apb_setup);
        #1.0;
        core_reset_release();
      end
    join
    `CHECK(APB, access_edge == 2 && data === 32'h0, ("status read at pclk edge %0d read %h", access_edge, data))
    apb_commit();
    expect_stream();
    record_reset("mid-frame; phase_sync 1, 0, 1 at edges 1 to 3; a read ends its access at pclk edge 2; COMMIT after it");

    // Coverage of the drives
    `CHECK(BITMAP, bitmap_reset_edges >= 8, ("bm_valid high at only %0d clk_h edges in reset", bitmap_reset_edges))
    `CHECK(STAGE, stage_reset_edges >= 8, ("stg_valid high at only %0d clk_q edges in reset", stage_reset_edges))
    `CHECK(PHASE_SYNC, phase_pulses_ignored >= 20, ("phase_sync high at only %0d edges in reset", phase_pulses_ignored))
    `CHECK(APB, apb_reset_transfers >= 30, ("only %0d transfers while rst_n was low", apb_reset_transfers))

    foreach (summary[i])
      $display("%s", summary[i]);
    $display("drives in reset: bm_valid high at %0d clk_h edges, stg_valid at %0d clk_q edges, phase_sync high at %0d clk_f edges, %0d APB transfers",
             bitmap_reset_edges, stage_reset_edges, phase_pulses_ignored, apb_reset_transfers);
    $display("traffic: %0d rows taken, %0d link words, %0d tracking words", rows_taken, link_words, track_words);
    for (int row = 0; row < ROWS; row++)
      $display("ROW %s: %0d checks, %0d errors", row_names[row], checks[row], errors[row]);
    $display("errors by reset: %0d, %0d, %0d, %0d", reset_errors[1], reset_errors[2], reset_errors[3], reset_errors[4]);
    if (error_total == 0)
      $display("RESET PORTS PASS");
    else
      $display("RESET PORTS FAIL: %0d errors", error_total);
    $finish;
  end

  initial begin
    #200000.0;
    $display("ERROR: watchdog at 200 us");
    $display("RESET PORTS FAIL: watchdog");
    $finish;
  end

endmodule
