`timescale 1ns/1ps

// Stripes enabled again without a reset, against the reference model (+cases=DIR)
module judith_bsf_stripe_restart_tb;

  real period_ns = 4.95;
  logic rst_n = 1;
  logic presetn = 1;
  logic phase_sync = 1;
  logic scan_mode = 0;
  logic scan_en = 0;

  `include "judith_bsf_ports.svh"
  `include "bench_clocks.svh"

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_UNDERRUNS = 12'h014;
  localparam logic [11:0] ADDRESS_FRAMES = 12'h018;
  localparam logic [11:0] ADDRESS_STRIPE_ROWS = 12'h05C;

  localparam int MAX_CYCLES = 1024;
  localparam int MAX_ROWS = 2048;
  localparam int MAX_WRITES = 64;
  localparam real DRIVE_DELAY = 1.0;
  localparam int APB_STALL_LIMIT = 2000;
  localparam int ERROR_LINES = 30;

  // The prefill's disable is written after PREFILL_CLK_Q cycles, so about 620 rows are in when it takes
  // effect, well below the writer limit of 1024 - 2 BACK_MARGIN (992 rows), and a row is still written
  // in every cycle
  localparam int PREFILL_CLK_Q = 300;
  localparam int PREFILL_ROWS_LOW = 100;
  localparam int PREFILL_ROWS_HIGH = 960;

  // Rows taken in consecutive clk_h cycles just before bm_ready falls, so that a row is written in
  // the last cycle of the stripe
  localparam int TAKES_BEFORE_FALL = 8;

  string cases_folder = "";
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LINES)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // Divided clocks of a neighbour, registered from the phase outputs in the middle of the clk_f cycle
  logic bm_phase_sampled = 0;
  logic stg_phase_sampled = 0;
  logic clk_h = 0;
  logic clk_q = 0;

  always @(negedge clk_f) begin
    bm_phase_sampled <= bm_phase;
    stg_phase_sampled <= stg_phase;
  end

  always @(posedge clk_f) begin
    clk_h <= bm_phase_sampled;
    clk_q <= stg_phase_sampled;
  end

  // APB3 requester; the completer is sampled in mid-cycle
  logic pready_sampled = 0;
  logic pslverr_sampled = 0;
  logic [31:0] prdata_sampled = 0;

  always @(negedge pclk) begin
    pready_sampled <= apb_pready;
    pslverr_sampled <= apb_pslverr;
    prdata_sampled <= apb_prdata;
  end

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int wait_states;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? data : 32'h0;
    apb_psel = 1;
    apb_penable = 0;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_penable = 1;
    wait_states = 0;
    forever begin
      @(posedge pclk);
      if (pready_sampled)
        break;
      wait_states++;
      if (wait_states > APB_STALL_LIMIT) begin
        fail($sformatf("APB transfer at 0x%03h never completed", address));
        break;
      end
    end
    read_data = prdata_sampled;
    if (pslverr_sampled)
      fail($sformatf("APB transfer at 0x%03h answered with apb_pslverr", address));
    #(DRIVE_DELAY);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pwdata = 0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1, address, data, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    transfer(0, address, 32'h0, data);
  endtask

  task automatic wait_commit_idle(input string what);
    logic [31:0] data;
    for (int i = 0; i < 200; i++) begin
      read_register(ADDRESS_COMMIT, data);
      if (data[0] == 1'b0)
        return;
    end
    fail($sformatf("%s: COMMIT still busy after 200 reads", what));
  endtask

  // Bitmap source: credit[k] more rows become available at clk_h edge k from the restart on
  logic [127:0] source_rows [0:MAX_ROWS-1];
  logic [3:0] credit [0:2*MAX_CYCLES-1];
  int credit_count = 0;
  int credit_index = 0;
  bit source_on = 0;
  bit source_restart = 0;
  int offered = 0;
  int taken = 0;
  logic ready_sampled = 0;

  always @(negedge clk_h)
    ready_sampled <= bm_ready;

  // Port watch of a disabled stripe: rows taken in a row before each fall of bm_ready, and any link or
  // tracking word
  bit watching = 0;
  int ready_falls = 0;
  int take_run = 0;
  int takes_before_fall = 0;
  int rows_at_fall = 0;
  int link_words_seen = 0;
  int track_words_seen = 0;
  logic ready_before = 0;

  always @(posedge clk_h) begin
    bit offer;
    bit take;
    take = bm_valid === 1'b1 && ready_sampled === 1'b1;
    if (take)
      taken++;
    if (watching) begin
      if (ready_before === 1'b1 && ready_sampled !== 1'b1) begin
        ready_falls++;
        takes_before_fall = take_run;
        rows_at_fall = taken;
      end
      take_run = take ? take_run + 1 : 0;
    end
    ready_before = ready_sampled;
    if (source_restart) begin
      source_restart = 0;
      source_on = 1;
      taken = 0;
      offered = 0;
      credit_index = 0;
    end
    if (source_on && credit_index < credit_count) begin
      offered += int'(credit[credit_index]);
      credit_index++;
    end
    offer = source_on && taken < offered && taken < MAX_ROWS;
    #(DRIVE_DELAY);
    bm_valid = offer;
    bm_data = offer ? source_rows[taken] : 128'h0;
  end

  always @(negedge clk_f)
    if (watching && lnk_valid !== 1'b0)
      link_words_seen++;

  always @(negedge clk_q)
    if (watching && dfl_valid !== 1'b0)
      track_words_seen++;

  task automatic start_watch();
    ready_falls = 0;
    take_run = 0;
    takes_before_fall = 0;
    rows_at_fall = 0;
    link_words_seen = 0;
    track_words_seen = 0;
    watching = 1;
  endtask

  // Stage metrology: sample i launched at clk_q edge i from the start
  logic [32:0] samples [0:MAX_CYCLES-1];
  int sample_count = 0;
  int next_sample = 0;
  bit stage_on = 0;
  bit stage_start = 0;
  longint stage_edges = 0;
  longint stage_first_edge = 0;

  always @(posedge clk_q) begin
    logic [32:0] sample;
    stage_edges++;
    if (stage_start) begin
      stage_start = 0;
      stage_on = 1;
      next_sample = 0;
      stage_first_edge = stage_edges;
    end
    sample = 33'h0;
    if (stage_on && next_sample < sample_count) begin
      sample = samples[next_sample];
      next_sample++;
    end
    else
      stage_on = 0;
    #(DRIVE_DELAY);
    stg_valid = sample[32];
    stg_pos = sample[31:0];
  end

  // Model case
  logic [31:0] meta [0:15];
  logic [47:0] config_writes [0:MAX_WRITES-1];
  logic [63:0] timed_writes [0:MAX_WRITES-1];
  logic [35:0] stage_file [0:MAX_CYCLES-1];
  logic [3:0] offer_file [0:2*MAX_CYCLES-1];
  logic [127:0] rows_file [0:MAX_ROWS-1];
  logic [67:0] link [0:4*MAX_CYCLES-1];
  logic [19:0] deflector [0:MAX_CYCLES-1];
  logic [3:0] ready [0:2*MAX_CYCLES-1];

  function automatic bit exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  task automatic load(input string name, output bit complete);
    string folder;
    string files [9];
    folder = {cases_folder, "/", name, "/"};
    files = '{"meta", "config", "events", "stage", "offer", "rows", "link", "dfl", "ready"};
    complete = 1;
    foreach (files[i])
      if (!exists({folder, files[i], ".hex"})) begin
        fail({"missing ", folder, files[i], ".hex"});
        complete = 0;
      end
    if (!complete)
      return;
    foreach (meta[i])
      meta[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "meta.hex"}, meta);
    if (meta[1] > MAX_CYCLES || meta[0] > MAX_WRITES || meta[5] > MAX_WRITES || meta[2] > MAX_ROWS
        || meta[3] != 4 * meta[1] || meta[4] != meta[1] || meta[10] != 2 * meta[1]) begin
      fail($sformatf("case %s: sizes out of range or unread (meta %h %h %h %h %h %h)", name, meta[0], meta[1],
                     meta[2], meta[3], meta[5], meta[10]));
      complete = 0;
      return;
    end
    $readmemh({folder, "config.hex"}, config_writes);
    if (meta[5] > 0)
      $readmemh({folder, "events.hex"}, timed_writes);
    $readmemh({folder, "stage.hex"}, stage_file);
    $readmemh({folder, "offer.hex"}, offer_file);
    $readmemh({folder, "rows.hex"}, rows_file);
    $readmemh({folder, "link.hex"}, link);
    $readmemh({folder, "dfl.hex"}, deflector);
    $readmemh({folder, "ready.hex"}, ready);
  endtask

  // Comparison from edge 0, the clk_q edge that launches sample 0, counted in clk_f edges
  bit armed = 0;
  bit started = 0;
  int cycles = 0;
  longint clk_f_edges = 0;
  longint edge_zero = 0;
  int link_mismatches = 0;
  int deflector_mismatches = 0;
  int ready_mismatches = 0;
  string case_label = "";

  function automatic longint position();
    return clk_f_edges - edge_zero;
  endfunction

  always @(posedge clk_f)
    clk_f_edges++;

  always @(posedge clk_q)
    if (armed && !started) begin
      started = 1;
      edge_zero = clk_f_edges;
    end

  always @(negedge clk_f)
    if (armed && started && position() < 4 * cycles) begin
      int t;
      logic [65:0] seen;
      t = int'(position());
      seen = {lnk_valid, lnk_sof, lnk_data};
      if (seen !== link[t][65:0]) begin
        link_mismatches++;
        fail($sformatf("%s: clk_f cycle %0d: link valid %b sof %b data %016h, model valid %b sof %b data %016h",
                       case_label, t, seen[65], seen[64], seen[63:0], link[t][65], link[t][64], link[t][63:0]));
      end
    end

  always @(negedge clk_q)
    if (armed && started && position() < 4 * cycles) begin
      int i;
      logic [16:0] seen;
      i = int'(position() / 4);
      seen = {dfl_valid, dfl_track};
      if (seen !== deflector[i][16:0]) begin
        deflector_mismatches++;
        fail($sformatf("%s: clk_q cycle %0d: dfl valid %b track %04h, model valid %b track %04h", case_label, i,
                       seen[16], seen[15:0], deflector[i][16], deflector[i][15:0]));
      end
    end

  always @(negedge clk_h)
    if (armed && started && position() < 4 * cycles) begin
      int k;
      k = int'(position() / 2);
      if (bm_ready !== ready[k][0]) begin
        ready_mismatches++;
        fail($sformatf("%s: clk_h cycle %0d: bm_ready %b, model %b", case_label, k, bm_ready, ready[k][0]));
      end
    end

  // Mid clk_h cycle just before a clk_q edge, so that the stage and source start at that edge
  task automatic align_before_clk_q();
    @(negedge clk_q);
    @(negedge clk_h);
  endtask

  // Configuration writes of the case; the last one is the COMMIT
  task automatic configure(input bit with_commit, input string what);
    logic [11:0] address;
    for (int i = 0; i < int'(meta[0]); i++) begin
      address = config_writes[i][43:32];
      if (address != ADDRESS_COMMIT)
        write_register(address, config_writes[i][31:0]);
      else if (with_commit)
        write_register(ADDRESS_COMMIT, 32'h1);
    end
    if (with_commit)
      wait_commit_idle(what);
  endtask

  // One model case from its configuration to its last compared cycle, then the status registers
  task automatic play(input string name, input string label);
    bit complete;
    int next_event;
    logic [31:0] data;
    case_label = label;
    load(name, complete);
    if (!complete)
      return;
    stage_on = 0;
    source_on = 0;
    configure(1, label);

    cycles = int'(meta[1]);
    for (int i = 0; i < cycles; i++)
      samples[i] = stage_file[i][32:0];
    sample_count = cycles;
    for (int r = 0; r < MAX_ROWS; r++)
      source_rows[r] = r < int'(meta[2]) ? rows_file[r] : 128'h0;
    for (int k = 0; k < int'(meta[10]); k++)
      credit[k] = offer_file[k];
    credit_count = int'(meta[10]);
    link_mismatches = 0;
    deflector_mismatches = 0;
    ready_mismatches = 0;

    align_before_clk_q();
    stage_start = 1;
    source_restart = 1;
    started = 0;
    armed = 1;
    @(posedge clk_q);

    // timed writes from their sample's launch edge
    next_event = 0;
    while (!(started && position() >= 4 * cycles)) begin
      if (next_event < int'(meta[5]) && stage_edges - stage_first_edge >= longint'(timed_writes[next_event][63:48]))
      begin
        write_register(timed_writes[next_event][43:32], timed_writes[next_event][31:0]);
        next_event++;
      end
      else
        @(posedge clk_f);
    end
    armed = 0;
    stage_on = 0;
    source_on = 0;
    if (next_event != int'(meta[5]))
      fail($sformatf("%s: %0d of %0d timed writes made", label, next_event, meta[5]));

    #2000.0;
    read_register(ADDRESS_STATUS, data);
    if (data[4:1] != meta[6][3:0])
      fail($sformatf("%s: STATUS[4:1] %h, model %h", label, data[4:1], meta[6][3:0]));
    read_register(ADDRESS_UNDERRUNS, data);
    if (data != meta[7])
      fail($sformatf("%s: UNDERRUNS %0d, model %0d", label, data, meta[7]));
    read_register(ADDRESS_FRAMES, data);
    if (data != meta[8])
      fail($sformatf("%s: FRAMES %0d, model %0d", label, data, meta[8]));
    $display("%s: %0d of %0d link, %0d of %0d dfl, %0d of %0d bm_ready cycles differ from the model", label,
             link_mismatches, 4 * cycles, deflector_mismatches, cycles, ready_mismatches, 2 * cycles);
  endtask

  // Rows that a disable must leave behind
  function automatic logic [127:0] prefill_row(input int row);
    logic [31:0] value;
    logic [127:0] word;
    for (int part = 0; part < 4; part++) begin
      value = row * 32'h9E37_79B1 ^ part * 32'h85EB_CA6B ^ 32'h5BD1_E995;
      value = value ^ (value >> 15);
      value = value * 32'h2C1B_3C6D;
      value = value ^ (value >> 12);
      word[32*part +: 32] = value;
    end
    return word;
  endfunction

  // A stripe disabled in the prefill: the restart case's configuration without its row limit, a row
  // offered in every clk_h cycle and no stage sample, so the stripe never starts
  task automatic prefill_disable(input string label);
    bit complete;
    load("restart", complete);
    if (!complete)
      return;
    configure(0, label);
    write_register(ADDRESS_STRIPE_ROWS, 32'h0);
    write_register(ADDRESS_COMMIT, 32'h1);
    wait_commit_idle(label);

    sample_count = 0;
    for (int r = 0; r < MAX_ROWS; r++)
      source_rows[r] = prefill_row(r);
    for (int k = 0; k < 2 * MAX_CYCLES; k++)
      credit[k] = 4'd1;
    credit_count = 2 * MAX_CYCLES;

    start_watch();
    align_before_clk_q();
    source_restart = 1;
    @(posedge clk_q);
    repeat (PREFILL_CLK_Q) @(posedge clk_q);
    write_register(ADDRESS_CTRL, 32'h0);
    write_register(ADDRESS_COMMIT, 32'h1);
    wait_commit_idle(label);
    repeat (200) @(posedge clk_h);
    watching = 0;
    source_on = 0;

    $display("%s: %0d rows taken, bm_ready fell %0d times, the last after %0d rows in consecutive cycles",
             label, rows_at_fall, ready_falls, takes_before_fall);
    if (ready_falls != 1)
      fail($sformatf("%s: bm_ready fell %0d times, expected once at the disable", label, ready_falls));
    if (takes_before_fall < TAKES_BEFORE_FALL)
      fail($sformatf("%s: rows taken in %0d consecutive cycles before bm_ready fell, expected at least %0d",
                     label, takes_before_fall, TAKES_BEFORE_FALL));
    if (rows_at_fall < PREFILL_ROWS_LOW || rows_at_fall > PREFILL_ROWS_HIGH)
      fail($sformatf("%s: %0d rows taken in the prefill, expected %0d to %0d", label, rows_at_fall,
                     PREFILL_ROWS_LOW, PREFILL_ROWS_HIGH));
    if (bm_ready !== 1'b0)
      fail($sformatf("%s: bm_ready %b after the disable", label, bm_ready));
    if (link_words_seen != 0 || track_words_seen != 0)
      fail($sformatf("%s: %0d link and %0d tracking words from a stripe disabled in the prefill", label,
                     link_words_seen, track_words_seen));
  endtask

  // A stripe disabled while streaming, against its own case, with rows taken up to its end slot
  task automatic streamed_disable(input string label);
    start_watch();
    play("streamed", label);
    watching = 0;
    $display("%s: bm_ready fell %0d times, the last after %0d rows in consecutive cycles", label, ready_falls,
             takes_before_fall);
    if (ready_falls != 1 || takes_before_fall < TAKES_BEFORE_FALL)
      fail($sformatf("%s: bm_ready fell %0d times, the last after %0d rows taken in a row, expected once after %0d",
                     label, ready_falls, takes_before_fall, TAKES_BEFORE_FALL));
  endtask

  // Scenarios
  localparam int SCENARIOS = 3;
  string scenario_name [SCENARIOS];
  int scenario_errors [SCENARIOS];

  task automatic scenario(input int index);
    int errors_before;
    errors_before = errors;
    case (index)
      0: play("restart", "control, restart fresh from reset");
      1: begin
        streamed_disable("stream, disabled stripe");
        play("restart", "stream, restart");
      end
      default: begin
        prefill_disable("prefill, disabled stripe");
        play("restart", "prefill, restart");
      end
    endcase
    scenario_errors[index] = errors - errors_before;
  endtask

  initial begin
    foreach (scenario_errors[index])
      scenario_errors[index] = -1;
    scenario_name[0] = "control: the restart case on a block fresh from reset";
    scenario_name[1] = "stream: the restart case after a disable while streaming, rows offered up to the end slot";
    scenario_name[2] = "prefill: the restart case after a disable in the prefill while rows are written";
    void'($value$plusargs("cases=%s", cases_folder));
    $display("stripe restart: cases %s, clk_f period %0.3f ns", cases_folder, period_ns);
    if (cases_folder == "")
      fail("no +cases folder");
    else begin
      // Both resets, asserted after time 0 so that every asynchronous reset sees its edge, and
      // released in mid-cycle
      #0.5;
      rst_n = 0;
      presetn = 0;
      #100.0;
      @(posedge pclk);
      #7.0;
      presetn = 1;
      @(posedge clk_f);
      #(period_ns * 0.4);
      rst_n = 1;
      repeat (16) @(posedge clk_h);
      wait_commit_idle("bring-up");
      for (int index = 0; index < SCENARIOS; index++)
        scenario(index);
    end

    for (int index = 0; index < SCENARIOS; index++)
      if (scenario_errors[index] < 0)
        $display("FAIL %s (not run)", scenario_name[index]);
      else
        $display("%s %s (%0d errors)", scenario_errors[index] == 0 ? "PASS" : "FAIL", scenario_name[index],
                 scenario_errors[index]);
    if (errors == 0)
      $display("STRIPE RESTART PASS");
    else
      $display("STRIPE RESTART FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #400us;
    $display("STRIPE RESTART FAIL: watchdog at 400 us");
    $finish;
  end

endmodule
