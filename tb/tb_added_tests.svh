  // ------------------------------------------------------------------
  // Counters across a restart at the end slot, and a back margin raised with the writer at its limit

  // Port history for the restart: the end header and bm_ready around it, by the clk_f edge that
  // launched them
  longint end_header_edge = -1;
  longint ready_watch_from = 64'sd1 <<< 62;
  bit ready_fell = 0;
  longint ready_rise_edge = -1;

  always @(negedge clk_f) begin
    if (lnk_valid && lnk_sof && lnk_data[51:48] == 4'h2)
      end_header_edge = u_ports.clk_f_edges;
    if (u_ports.clk_f_edges >= ready_watch_from && ready_rise_edge < 0) begin
      if (!bm_ready)
        ready_fell = 1;
      else if (ready_fell)
        ready_rise_edge = u_ports.clk_f_edges;
    end
  end

  // Enable requests from 120 ns before the predicted end slot to 20 ns after it, 10 ns apart, each
  // made at the first pclk edge from its target
  localparam int RESTART_FIRST_NS = -120;
  localparam int RESTART_STEP_NS = 10;
  localparam int RESTART_ATTEMPTS = 15;

  // clk_q cycles from the end slot to the stripe start of the next stripe
  localparam int RESTART_LEAD = 64;

  // Link row of the launched stripe that the link is sending now
  function automatic int link_row_now();
    return (u_link.received_count - 1 - (u_link.frames - 1) * FRAME_WORDS) / 2;
  endfunction

  // Waits for link row 20 or later of a frame numbered min_frame or later, in the stripe that the
  // link monitor counts as number `stripe`
  task automatic wait_link_row(input int stripe, input int min_frame, input string what);
    int guard;
    guard = 0;
    while ((u_link.stripes != stripe || u_link.end_seen || u_link.frames - 1 < min_frame || link_row_now() < 20)
           && guard < 6 * FRAME_WORDS) begin
      @(posedge clk_f);
      guard++;
    end
    check(guard < 6 * FRAME_WORDS, $sformatf("%s: the link never reached row 20 of frame %0d", what, min_frame));
  endtask

  // FRAMES and UNDERRUNS against the trailers of the stripe on the link
  task automatic check_stripe_counters(input string what);
    logic [31:0] frames_read;
    logic [31:0] underruns_read;
    int underruns;
    int trailers;
    trailers = u_link.trailers;
    underruns = 0;
    for (int f = 0; f < trailers; f++)
      underruns += int'(u_link.frame_underruns[f % 32]);
    u_apb.read(FRAMES, frames_read);
    u_apb.read(UNDERRUNS, underruns_read);
    check(frames_read == 32'(trailers),
          $sformatf("%s: FRAMES reads %0d after %0d trailers of the stripe", what, frames_read, trailers));
    check(underruns_read == 32'(underruns),
          $sformatf("%s: UNDERRUNS reads %0d, the stripe's trailers count %0d", what, underruns_read, underruns));
  endtask

  // One disable and enable, from row 20 of a frame of the running stripe. The disable is committed
  // early in the frame, so the next overhead slot (clk_f edge end_edge) is the end slot. The enable
  // is requested at the first pclk edge from target_ns after that slot. It hits when bm_ready rises
  // for the new stripe before the end slot's trailer is on the link, so the new stripe opened while
  // the old stripe's last trailer was still in the pipeline.
  task automatic restart_attempt(input int stripe, input int target_ns, input string what, output bit hit,
                                 output bit ended);
    logic [31:0] data;
    int frame;
    int row;
    int wait_states;
    longint end_edge;
    longint commit_edge;
    realtime end_time;
    realtime request_time;
    int sample_now;
    hit = 0;
    ended = 0;

    // the disable
    frame = u_link.frames - 1;
    u_apb.write(CTRL, 32'h0);
    commit(wait_states);
    commit_edge = u_ports.clk_f_edges;
    end_edge = u_link.frame_start_cycle[frame % 32] - longint'(LINK_LATENCY + 1) + longint'(2 * 257);
    row = int'((commit_edge - (end_edge - 2 * 257)) / 2) - 1;
    check(row >= 20 && row <= 80, $sformatf("%s: disable committed in row slot %0d", what, row));
    wait_commit_idle(what);

    // the enable, with the stripe start ahead of the stage
    end_time = u_ports.clk_f_rise_time + real'(end_edge - u_ports.clk_f_edges) * period_ns;
    sample_now = u_stage.next_sample + int'((end_time - $realtime) / (4.0 * period_ns));
    u_apb.write(STRIPE_START, trajectory_position(sample_now + RESTART_LEAD));
    u_apb.write(CTRL, 32'h1);
    request_time = pclk_edge_after(end_time + real'(target_ns));
    ready_watch_from = end_edge + 2;
    ready_fell = 0;
    ready_rise_edge = -1;
    u_source.restart(MAX_ROWS);
    commit_at(request_time, what);

    // the end header, or the stripe going on when the enable came before the boundary
    while (u_ports.clk_f_edges < end_edge + 64)
      @(posedge clk_f);
    ended = end_header_edge > end_edge;
    if (!ended) begin
      $display("%s: enable requested %0.1f ns from the end slot, the stripe went on", what,
               request_time - end_time);
      wait_link_row(stripe, frame + 2, what);
      return;
    end
    check(end_header_edge == end_edge + LINK_LATENCY + 1,
          $sformatf("%s: end header after clk_f edge %0d from the end slot, expected %0d", what,
                    end_header_edge - end_edge, LINK_LATENCY + 1));

    // the new stripe opens: bm_ready rises, and ten pclk cycles later it is still in its prefill
    while (ready_rise_edge < 0 && u_ports.clk_f_edges < end_edge + 400)
      @(posedge clk_f);
    check(ready_rise_edge >= 0, $sformatf("%s: bm_ready never rose after the end slot", what));
    hit = ready_rise_edge >= 0 && ready_rise_edge <= end_edge + LINK_LATENCY - 2;
    if (hit)
      $display("%s: enable requested %0.1f ns from the end slot, bm_ready rose %0d clk_h cycles after it, %s",
               what, request_time - end_time, (ready_rise_edge - end_edge) / 2, "in the window");
    else
      $display("%s: enable requested %0.1f ns from the end slot, bm_ready rose %0d clk_h cycles after it, %s",
               what, request_time - end_time, (ready_rise_edge - end_edge) / 2, "late");
    wait_pclk(10);
    u_apb.read(FRAMES, data);
    check(data == 0, $sformatf("%s: FRAMES reads %0d in the prefill of the new stripe", what, data));
    u_apb.read(UNDERRUNS, data);
    check(data == 0, $sformatf("%s: UNDERRUNS reads %0d in the prefill of the new stripe", what, data));
    check(u_link.stripes == stripe && !lnk_valid,
          $sformatf("%s: the new stripe started on the link before the prefill reads", what));

    // its first header comes once the stage reaches the stripe start
    wait_link_row(stripe + 1, 1, what);
    check(u_link.frame_start_cycle[0] - end_edge < longint'(4 * (RESTART_LEAD + 40)),
          $sformatf("%s: first header of the new stripe %0d clk_f edges after the end slot", what,
                    u_link.frame_start_cycle[0] - end_edge));
  endtask

  task automatic test_frames_restart();
    string opened_by;
    string what;
    int stripe;
    int hits;
    int ends;
    bit hit;
    bit ended;
    int guard;
    restart_defaults("frames_restart");
    fill_rows(60);

    // one line at the nominal speed for the whole run
    trajectory_origin = 32'h0100_0000;
    trajectory_speed = longint'(config_step);
    load_trajectory(MAX_EDGES);
    config_stripe_start = trajectory_position(200) - 32'd20;
    write_configuration(1);
    commit_and_wait("frames_restart, first stripe");
    launch_stripe(1);
    u_link.compare = 0;
    u_deflector.compare = 0;
    @(posedge pclk);
    pclk_reference = $realtime;

    // each stripe's own counts from row 20 of its second frame, then the next attempt
    stripe = launch_stripes + 1;
    opened_by = "frames_restart, first stripe";
    hits = 0;
    ends = 0;
    for (int attempt = 0; attempt < RESTART_ATTEMPTS; attempt++) begin
      what = $sformatf("frames_restart attempt %0d", attempt);
      wait_link_row(stripe, 1, what);
      check_stripe_counters(opened_by);
      restart_attempt(stripe, RESTART_FIRST_NS + RESTART_STEP_NS * attempt, what, hit, ended);
      hits += hit;
      if (ended) begin
        ends++;
        stripe++;
        opened_by = $sformatf("frames_restart, stripe opened by attempt %0d", attempt);
      end
    end
    $display("frames_restart: %0d of %0d attempts ended the stripe, %0d opened the next one in the window", ends,
             RESTART_ATTEMPTS, hits);
    check(hits > 0, "frames_restart: no attempt opened the new stripe before the end slot's trailer was on the link");

    // the last stripe's own counts, then its end
    wait_link_row(stripe, 1, opened_by);
    check_stripe_counters(opened_by);
    u_apb.write(CTRL, 32'h0);
    commit_and_wait("frames_restart, last disable");
    guard = 0;
    while (!u_link.end_seen && guard < 2 * FRAME_WORDS) begin
      @(posedge clk_f);
      guard++;
    end
    check(u_link.end_seen, "frames_restart: no end header after the last disable");
    u_stage.stop();
    u_source.active = 0;
  endtask

  // ------------------------------------------------------------------
  // Back margin raised from 1 while streaming

  localparam int RAISE_FRAME = 3;
  localparam int RAISE_CHECKED_FRAMES = RAISE_FRAME + 3;

  task automatic raise_back_margin(input int raised, input int seed);
    string what;
    logic [31:0] data;
    longint commit_edge;
    longint boundary_edge;
    int stalls_before;
    int stalls;
    int zero_rows;
    int first_zero_row;
    int wait_states;
    what = $sformatf("back_margin_raise to %0d", raised);
    default_configuration();
    fill_rows(seed);
    config_back_margin = 1;
    config_start_margin = 16;

    // the prefill reaches the writer limit before the stripe start
    prepare_stripe(700, RAISE_CHECKED_FRAMES, seed);
    start_stripe(what);

    // the raise, early in the frame before the boundary
    while (u_link.frames < RAISE_FRAME || link_row_now() < 10)
      @(posedge clk_f);
    stalls_before = u_source.stalled_cycles;
    u_apb.write(MARGINS, {6'h0, 10'(raised), 6'h0, 10'(config_start_margin)});
    commit(wait_states);
    commit_edge = u_ports.clk_f_edges;
    wait_commit_idle(what);

    check_stripe(RAISE_CHECKED_FRAMES, what);
    boundary_edge = u_link.frame_start_cycle[RAISE_FRAME] - longint'(LINK_LATENCY + 1);
    check(boundary_edge - commit_edge >= 256,
          $sformatf("%s: commit %0d clk_h cycles before the overhead slot", what, (boundary_edge - commit_edge) / 2));

    // the writer falls back by the increase: bm_ready holds the source back for as many row slots
    stalls = u_source.stalled_cycles - stalls_before;
    $display("%s: bm_ready held rows back for %0d clk_h cycles after the raise", what, stalls);
    check(stalls >= 2 * (raised - 1) - 4,
          $sformatf("%s: bm_ready held rows back for %0d clk_h cycles after the raise, expected %0d or more", what,
                    stalls, 2 * (raised - 1) - 4));

    // rows sent as zeros after the raise
    zero_rows = 0;
    first_zero_row = -1;
    for (int row = 256 * RAISE_FRAME; row < 256 * RAISE_CHECKED_FRAMES; row++) begin
      int index;
      logic [127:0] got;
      index = (row / 256) * FRAME_WORDS + 1 + 2 * (row % 256);
      got = {u_link.received[index + 1][63:0], u_link.received[index][63:0]};
      if (got == 0 && link_row(row) != 0) begin
        zero_rows++;
        if (first_zero_row < 0)
          first_zero_row = row;
      end
    end
    check(zero_rows == 0, $sformatf("%s: %0d link rows from row %0d sent zero doses in every column", what,
                                    zero_rows, first_zero_row));
    for (int f = 0; f < RAISE_CHECKED_FRAMES; f++)
      check(!u_link.frame_flags[f][2], $sformatf("%s: trailer of frame %0d carries STALE", what, f));
    u_apb.read(STATUS, data);
    check(!data[2], $sformatf("%s: STATUS reads %02h, STALE set", what, data));
    disable_stripe(what);
  endtask

  task automatic test_back_margin_raise();
    restart_defaults("back_margin_raise");
    raise_back_margin(166, 70);
    raise_back_margin(208, 71);
    raise_back_margin(259, 72);
  endtask

  // ------------------------------------------------------------------
  // One process runs these, which keeps them out of the run dispatch's C++ function

  event added_requested;
  string added_name;
  bit added_busy = 0;

  always @(added_requested) begin
    if (added_name == "frames_restart")
      test_frames_restart();
    else
      test_back_margin_raise();
    added_busy = 0;
  end

  // The bench holds twelve runs at most, so two pairs of the locked runs share a run each
  task automatic run_added_test(input string name);
    case (name)
      "timebase_step": begin
        test_timebase();
        test_step();
      end
      "start_fraction": begin
        test_start();
        test_fraction();
      end
      "frames_restart", "back_margin_raise": begin
        added_name = name;
        added_busy = 1;
        -> added_requested;
        wait (!added_busy);
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
