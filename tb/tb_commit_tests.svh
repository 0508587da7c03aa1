  // ------------------------------------------------------------------
  // Review case SR-6 (one commit in two domains) and the counter case (reads
  // across a stripe start). Included by the top-level testbench.

  // Two configurations that the link tells apart exactly. With both loop
  // gains 0 the estimate coasts on the nominal step, and a row pitch of
  // 64.25 counts makes 512 pitches equal 257 steps of 128 counts, so the
  // stage error stays at exactly 64 counts. ROWS_PER_COUNT (clk_q part) then
  // sets the error row with a zero fraction, and OFFSET01 (clk_h part) the
  // read row of group 0. Every group word of row r holds r, so each link row
  // shows the error row and the offset it was read with.
  localparam logic [31:0] REVIEW_STEP = 32'h0080_0000;
  localparam logic [31:0] REVIEW_ROW_PITCH = 32'h0040_4000;
  localparam int REVIEW_START_STEPS = 300;
  localparam int REVIEW_FRAMES = 30;
  localparam int REVIEW_OFFSET2 = 5;
  localparam int REVIEW_OFFSET3 = 11;

  // Request phases swept, in clk_h cycles from the start of the overhead slot
  localparam int SWEEP_FIRST = -9;
  localparam int SWEEP_PHASES = 11;
  localparam int SWEEP_STRIPES = 3;

  logic [31:0] review_stripe_start;
  realtime pclk_reference = 0;

  // Commits of the stripe under test: frame boundary, request phase, and the
  // presetn delay of the reset case
  int review_commits = 0;
  int review_commit_frame [0:15];
  int review_commit_phase [0:15];
  int review_commit_parity [0:15];
  int sweep_covered [0:1][0:SWEEP_PHASES-1];

  function automatic logic [31:0] review_rows_per_count(input int which);
    return which == 0 ? 32'h0010_0000 : 32'h0080_0000;
  endfunction

  function automatic int review_error_row(input int which);
    return which == 0 ? 1 : 8;
  endfunction

  function automatic int review_offset0(input int which);
    return which == 0 ? 3 : 20;
  endfunction

  // The two registers that differ between the configurations
  task automatic review_write_choice(input int which);
    u_apb.write(ROWS_PER_COUNT, review_rows_per_count(which));
    u_apb.write(OFFSET01, {23'h0, 9'(review_offset0(which))});
  endtask

  task automatic review_write_all(input int which);
    u_apb.write(STRIPE_START, review_stripe_start);
    u_apb.write(STEP, REVIEW_STEP);
    u_apb.write(ROW_PITCH, REVIEW_ROW_PITCH);
    u_apb.write(GAIN_P, 32'h0);
    u_apb.write(GAIN_I, 32'h0);
    u_apb.write(MARGINS, MARGINS_RESET);
    u_apb.write(STRIPE_ROWS, 32'h0);
    u_apb.write(OFFSET23, {7'h0, 9'(REVIEW_OFFSET3), 7'h0, 9'(REVIEW_OFFSET2)});
    for (int i = 0; i < 4; i++)
      u_apb.write(DELAY0 + 12'(4 * i), 32'h0);
    review_write_choice(which);
    u_apb.write(CTRL, 32'h1);
  endtask

  // Enable with configuration 0 and launch the stage and the rows, with the
  // link and deflector scoreboards off. The stage and the source of an
  // earlier stripe are stopped first, or the new stripe would take their
  // samples and rows. With offer_rows 0 every row slot underruns.
  task automatic review_start(input bit offer_rows, input int start_steps, input string what);
    for (int r = 0; r < MAX_ROWS; r++)
      u_source.rows[r] = {4{32'(r)}};
    u_stage.stop();
    u_source.active = 0;
    trajectory_origin = 32'h0100_0000;
    trajectory_speed = longint'(REVIEW_STEP);
    clear_steps();
    load_trajectory(MAX_EDGES);
    review_stripe_start = trajectory_origin + 32'(128 * start_steps - 64);
    review_write_all(0);
    commit_and_wait(what);

    u_link.clear_stripe();
    launch_stripes = u_link.stripes;
    align_before_clk_q();
    u_stage.start(sample_count);
    u_source.credit_mode = 0;
    u_source.active = offer_rows;
    u_source.restart(MAX_ROWS);
    u_link.compare = 0;
    u_deflector.compare = 0;
    @(posedge clk_q);
    edge_zero = u_ports.clk_f_edges;
    edge_zero_time = $realtime;
  endtask

  task automatic review_stop(input string what);
    int guard;
    u_apb.write(CTRL, 32'h0);
    commit_and_wait(what);
    guard = 0;
    while (!u_link.end_seen && guard < 4000) begin
      @(posedge clk_f);
      guard++;
    end
    check(u_link.end_seen, $sformatf("%s: no end header after the disable", what));
    u_stage.stop();
    u_source.active = 0;
    wait_clk_f(32);
  endtask

  task automatic wait_link_frames(input int frames, input string what);
    int guard;
    guard = 0;
    while (u_link.frames < frames && guard < 40 * frames * FRAME_WORDS) begin
      @(posedge clk_f);
      guard++;
    end
    check(u_link.frames >= frames, $sformatf("%s: %0d frames on the link, expected %0d", what, u_link.frames, frames));
  endtask

  // clk_f edge that begins the overhead slot of a frame of this stripe
  function automatic longint overhead_edge(input int frame);
    return u_link.frame_start_cycle[0] - longint'(LINK_LATENCY + 1) + longint'(2 * 257 * frame);
  endfunction

  function automatic realtime edge_time(input longint edge_number);
    return edge_zero_time + real'(edge_number - edge_zero) * period_ns;
  endfunction

  // 0 when the overhead slot of the frame starts on a clk_q edge
  function automatic int overhead_parity(input int frame);
    return int'(((overhead_edge(frame) - edge_zero) / 2) % 2);
  endfunction

  // A COMMIT write whose access cycle ends at the pclk edge request_time, the
  // edge at which the request leaves the register file
  task automatic commit_at(input realtime request_time, input string what);
    logic [31:0] unused;
    logic error;
    int wait_states;
    while ($realtime < request_time - 40.5)
      @(posedge pclk);
    check($realtime > request_time - 40.01 && $realtime < request_time - 39.99,
          $sformatf("%s: commit set up at %0.3f ns for a request at %0.3f ns", what, $realtime, request_time));
    #1.0;
    u_apb.transfer(1, COMMIT, 32'h1, unused, error, wait_states);
    check(!error && wait_states == 1,
          $sformatf("%s: COMMIT took %0d wait states, error %0d", what, wait_states, error));
  endtask

  // First pclk edge at or after a time
  function automatic realtime pclk_edge_after(input realtime limit);
    realtime edge_at;
    edge_at = pclk_reference;
    while (edge_at < limit)
      edge_at += 20.0;
    return edge_at;
  endfunction

  // Request time for the boundary of a frame, at a phase of the sweep not
  // yet covered where the pclk edges allow one
  task automatic choose_request(input int frame, output realtime request_time, output int phase);
    realtime overhead_time;
    realtime cycle;
    realtime candidate;
    int parity;
    int best_count;
    cycle = 2.0 * period_ns;
    overhead_time = edge_time(overhead_edge(frame));
    parity = overhead_parity(frame);
    best_count = 1 << 30;
    request_time = 0;
    phase = 0;
    candidate = pclk_edge_after(overhead_time + SWEEP_FIRST * cycle);
    while (candidate < overhead_time + (SWEEP_FIRST + SWEEP_PHASES) * cycle) begin
      real position;
      int candidate_phase;
      position = (candidate - overhead_time) / cycle;
      candidate_phase = int'($floor(position));
      // a request on a clk_h edge would race it
      if (position - candidate_phase > 0.01 && position - candidate_phase < 0.99
          && candidate_phase >= SWEEP_FIRST && candidate_phase < SWEEP_FIRST + SWEEP_PHASES
          && sweep_covered[parity][candidate_phase - SWEEP_FIRST] < best_count) begin
        best_count = sweep_covered[parity][candidate_phase - SWEEP_FIRST];
        request_time = candidate;
        phase = candidate_phase;
      end
      candidate += 20.0;
    end
    check(request_time > 0, $sformatf("no pclk edge in the sweep window of frame %0d", frame));
  endtask

  // Error row and group 0 offset of every link row, and the frame where both
  // configuration parts change. Each part must change at the boundary of its
  // commit or the next one, and both at the same one. The clk_h part takes
  // effect from row 0 of the frame, the clk_q part within the first rows as
  // the new error row passes the estimator and the read pipeline.
  task automatic review_check_frames(input int frames, input string what);
    int state_h [0:31];
    int state_q [0:31];
    int commit_index;
    for (int frame = 0; frame < frames; frame++) begin
      state_h[frame] = -1;
      state_q[frame] = -1;
      for (int row = 0; row < 256; row++) begin
        int index;
        int link_row_number;
        logic [63:0] low;
        logic [63:0] high;
        int error_row;
        int offset0;
        int h;
        int q;
        index = frame * FRAME_WORDS + 1 + 2 * row;
        link_row_number = 256 * frame + row;
        low = u_link.received[index][63:0];
        high = u_link.received[index + 1][63:0];
        error_row = int'(low[63:32]) - link_row_number;
        offset0 = int'(low[31:0]) - link_row_number - error_row;
        h = offset0 == review_offset0(0) ? 0 : offset0 == review_offset0(1) ? 1 : -1;
        q = error_row == review_error_row(0) ? 0 : error_row == review_error_row(1) ? 1 : -1;
        if (h < 0 || q < 0 || int'(high[31:0]) - link_row_number - error_row != REVIEW_OFFSET2
            || int'(high[63:32]) - link_row_number - error_row != REVIEW_OFFSET3) begin
          fail($sformatf("%s: frame %0d row %0d reads groups %08h %08h %08h %08h, neither configuration", what,
                         frame, row, low[31:0], low[63:32], high[31:0], high[63:32]));
          return;
        end
        if (row == 0)
          state_h[frame] = h;
        else if (h != state_h[frame]) begin
          fail($sformatf("%s: group 0 offset changes inside frame %0d at row %0d", what, frame, row));
          return;
        end
        if (row == 8)
          state_q[frame] = q;
        else if (row > 8 && q != state_q[frame]) begin
          fail($sformatf("%s: error row changes inside frame %0d at row %0d", what, frame, row));
          return;
        end
      end
    end

    check(state_h[0] == 0 && state_q[0] == 0, $sformatf("%s: frame 0 not in the first configuration", what));
    commit_index = 0;
    for (int frame = 1; frame < frames; frame++) begin
      bit changed;
      changed = state_h[frame] != state_h[frame - 1];
      if (state_h[frame] != state_q[frame])
        fail($sformatf("%s: frame %0d runs the clk_h part of configuration %0d and the clk_q part of %0d (commit %0d requested %0d clk_h cycles from the overhead slot of frame %0d, which %s on a clk_q edge)",
                       what, frame, state_h[frame], state_q[frame], commit_index,
                       review_commit_phase[commit_index], review_commit_frame[commit_index],
                       review_commit_parity[commit_index] == 0 ? "starts" : "does not start"));
      if (changed) begin
        if (commit_index >= review_commits || frame < review_commit_frame[commit_index]
            || frame > review_commit_frame[commit_index] + 1)
          fail($sformatf("%s: configuration changes at frame %0d, next commit at the boundary of frame %0d", what,
                         frame, commit_index < review_commits ? review_commit_frame[commit_index] : -1));
        commit_index++;
      end
      else if (commit_index < review_commits && frame == review_commit_frame[commit_index] + 1) begin
        fail($sformatf("%s: commit %0d at the boundary of frame %0d never took effect", what, commit_index,
                       review_commit_frame[commit_index]));
        commit_index++;
      end
    end
    check(commit_index == review_commits, $sformatf("%s: %0d of %0d commits seen", what, commit_index, review_commits));
  endtask

  // SR-6: commits requested at each clk_h cycle from 9 before to 1 after the
  // start of an overhead slot, for slots on and between clk_q edges. Commits
  // are two or three frames apart, so each takes effect before the next.
  task automatic test_commit_phases();
    int frames_of_commit [0:10];
    int covered;
    frames_of_commit = '{2, 4, 7, 9, 12, 14, 17, 19, 22, 24, 27};
    foreach (sweep_covered[p, c])
      sweep_covered[p][c] = 0;

    for (int stripe = 0; stripe < SWEEP_STRIPES; stripe++) begin
      string what;
      what = $sformatf("SR-6 commit sweep, stripe %0d", stripe);
      review_start(1, REVIEW_START_STEPS + 7 * stripe, what);
      wait_link_frames(1, what);
      @(posedge pclk);
      pclk_reference = $realtime;
      check((overhead_edge(0) - edge_zero) % 2 == 0, $sformatf("%s: overhead slot off the clk_h edges", what));
      review_commits = 0;
      review_write_choice(1);
      foreach (frames_of_commit[n]) begin
        realtime request_time;
        int phase;
        choose_request(frames_of_commit[n], request_time, phase);
        review_commit_frame[n] = frames_of_commit[n];
        review_commit_phase[n] = phase;
        review_commit_parity[n] = overhead_parity(frames_of_commit[n]);
        sweep_covered[review_commit_parity[n]][phase - SWEEP_FIRST]++;
        review_commits = n + 1;
        commit_at(request_time, what);
        wait_commit_idle(what);
        if (n % 2 == 0)
          review_write_choice(0);
        else
          review_write_choice(1);
      end
      wait_link_frames(REVIEW_FRAMES, what);
      review_stop(what);
      review_check_frames(REVIEW_FRAMES, what);
    end

    covered = 0;
    foreach (sweep_covered[p, c])
      if (sweep_covered[p][c] > 0)
        covered++;
    $display("SR-6 commit sweep: %0d of %0d request phases covered", covered, 2 * SWEEP_PHASES);
    check(covered == 2 * SWEEP_PHASES, $sformatf("SR-6 commit sweep covers %0d of %0d request phases", covered,
                                                   2 * SWEEP_PHASES));
  endtask

  // SR-6 with presetn: the APB reset asserted at several points of a commit's
  // handshake. The commit still takes effect in both domains at one boundary,
  // and the reset values of the register file are never committed.
  task automatic test_commit_presetn();
    string what;
    int delays [0:7];
    delays = '{1, 2, 3, 4, 6, 8, 10, 12};
    what = "SR-6 presetn in a commit";
    review_start(1, REVIEW_START_STEPS, what);
    wait_link_frames(1, what);
    @(posedge pclk);
    pclk_reference = $realtime;
    review_commits = 0;
    review_write_choice(1);
    foreach (delays[n]) begin
      realtime request_time;
      int frame;
      frame = 2 + 3 * n;
      request_time = pclk_edge_after(edge_time(overhead_edge(frame)) - 40.0 * period_ns);
      review_commit_frame[n] = frame;
      review_commit_phase[n] = -20;
      review_commit_parity[n] = overhead_parity(frame);
      review_commits = n + 1;
      commit_at(request_time, what);
      #(20.0 * delays[n] - 16.0);
      presetn = 0;
      wait_pclk(3);
      #7.0;
      presetn = 1;
      wait_pclk(2);
      u_apb.expect_read(CTRL, 0, $sformatf("%s: CTRL after presetn %0d pclk cycles into the commit", what,
                                           delays[n]));
      u_apb.expect_read(OFFSET01, 0, $sformatf("%s: OFFSET01 after presetn", what));
      wait_commit_idle(what);
      review_write_all(n % 2 == 0 ? 0 : 1);
    end
    wait_link_frames(REVIEW_FRAMES, what);
    check(!u_link.end_seen, $sformatf("%s: the stripe ended, so a reset value was committed", what));
    review_stop(what);
    review_check_frames(REVIEW_FRAMES, what);
  endtask

  // ------------------------------------------------------------------
  // Counters read across a stripe start

  // Reads of one counter from the commit of an enable to a while after the
  // stripe start. Every value must be the old count or the cleared one, in
  // that order, and both must be seen.
  task automatic read_across_start(input logic [11:0] address, input int lead, input logic [31:0] old_value,
                                   input string what);
    logic [31:0] data;
    bit seen_old;
    bit seen_zero;
    int wait_states;
    seen_old = 0;
    seen_zero = 0;
    u_apb.write(CTRL, 32'h1);
    commit(wait_states);
    if (lead > 0) begin
      wait_pclk(lead);
      #1.0;
    end
    for (int i = 0; i < 24; i++) begin
      logic error;
      u_apb.transfer(0, address, 32'h0, data, error, wait_states);
      check(!error && wait_states == 1, $sformatf("%s: read took %0d wait states", what, wait_states));
      if (data == old_value && !seen_zero)
        seen_old = 1;
      else if (data == 0)
        seen_zero = 1;
      else
        fail($sformatf("%s: read %0d across the stripe start, the counter held %0d and then 0", what, data,
                       old_value));
    end
    check(seen_old && seen_zero, $sformatf("%s: reads did not span the stripe start (old %0d, zero %0d)", what,
                                           seen_old, seen_zero));
  endtask

  // Stripes without rows count their frames and 256 underruns a frame. The
  // next enable is read back to back, two pclk cycles a read, after a lead
  // of 0 or 1 cycle, so the reads of each counter land on every pclk edge
  // around the start.
  task automatic test_counter_reads();
    logic [31:0] old_frames;
    logic [31:0] old_underruns;
    string what;
    what = "counters across a stripe start";
    review_start(0, 20, what);
    for (int trial = 0; trial < 8; trial++) begin
      wait_link_frames(2 + trial, what);
      review_stop(what);
      wait_pclk(8);
      u_apb.read(FRAMES, old_frames);
      u_apb.read(UNDERRUNS, old_underruns);
      check(old_frames > 1 && old_underruns > 256,
            $sformatf("%s: %0d frames and %0d underruns before trial %0d", what, old_frames, old_underruns, trial));

      // enable and read, then start the stage for the next count
      u_link.clear_stripe();
      launch_stripes = u_link.stripes;
      if (trial % 2 == 0)
        read_across_start(FRAMES, trial / 2 % 2, old_frames,
                          $sformatf("%s, FRAMES, lead %0d", what, trial / 2 % 2));
      else
        read_across_start(UNDERRUNS, trial / 2 % 2, old_underruns,
                          $sformatf("%s, UNDERRUNS, lead %0d", what, trial / 2 % 2));
      align_before_clk_q();
      u_stage.start(sample_count);
      @(posedge clk_q);
    end
    wait_link_frames(2, what);
    review_stop(what);
  endtask

  // One process runs the review cases. Inlined into the run dispatch, whose
  // function already holds every other run, they made its C++ too large for
  // the compiler.
  event review_requested;
  int review_case = 0;
  bit review_busy = 0;

  always @(review_requested) begin
    case (review_case)
      0: test_commit_phases();
      1: test_commit_presetn();
      default: test_counter_reads();
    endcase
    review_busy = 0;
  end

  task automatic run_review(input int which);
    review_case = which;
    review_busy = 1;
    -> review_requested;
    wait (!review_busy);
  endtask
