  // ------------------------------------------------------------------
  // APB reset in mid-stream with the bus busy, the first access after it,
  // a COMMIT write during a core reset, and writes held through an APB
  // reset. Included by the top-level testbench.

  typedef enum int {DROP_WRITE, DROP_COMMIT, DROP_READ} drop_kind_t;

  // Trailers of the launched stripe, stopping early at its end
  task automatic wait_trailers(input int trailers, input string what);
    int guard;
    guard = FRAME_WORDS * (trailers - u_link.trailers + 2);
    while (!u_link.end_seen && u_link.trailers < trailers && guard > 0) begin
      @(posedge clk_f);
      guard--;
    end
    check(!u_link.end_seen, $sformatf("%s: the stripe ended after %0d trailers", what, u_link.trailers));
    check(u_link.trailers >= trailers, $sformatf("%s: %0d trailers, expected %0d", what, u_link.trailers, trailers));
  endtask

  // One transfer of the pulse's kind at one point of the pulse, dropped by the
  // master after its access cycles
  task automatic drop_transfer(input drop_kind_t kind, input int point, input int access_cycles, input string what);
    logic [11:0] write_address [3];
    logic [31:0] write_data [3];
    logic [11:0] read_address [3];
    logic [11:0] address;
    logic [31:0] data;
    bit answered;
    write_address = '{OFFSET01, MARGINS, CTRL};
    write_data = '{32'h0055_0066, 32'h0009_000A, 32'h0000_0001};
    read_address = '{ID, PARAMS, ID};
    case (kind)
      DROP_WRITE: begin
        address = write_address[point];
        data = write_data[point];
      end
      DROP_COMMIT: begin
        address = COMMIT;
        data = 32'h1;
      end
      default: begin
        address = read_address[point];
        data = 32'h0;
      end
    endcase
    u_apb.abandon(kind != DROP_READ, address, data, access_cycles, answered);
    check(!answered, $sformatf("%s: transfer at 0x%03h answered while the port is in reset", what, address));
  endtask

  // presetn low for ten pclk cycles, from 2 ns after edge 1 to 7 ns after
  // edge 11, edge 0 being the one the requester aligns to. Three transfers of
  // one kind overlap it. The first has its first access cycle end on edge 2,
  // the first edge in reset, and the second lies in the middle. The third
  // holds its access phase from edge 11, the last edge with presetn low,
  // through edge 13, at which the synchronizer releases the port, and is gone
  // by edge 14.
  task automatic presetn_with_transfers(input drop_kind_t kind, input string what);
    u_apb.align();
    fork
      begin
        @(posedge pclk);
        #2.0;
        presetn = 0;
        repeat (10) @(posedge pclk);
        #7.0;
        presetn = 1;
      end
      begin
        drop_transfer(kind, 0, 2, $sformatf("%s, first cycle", what));
        wait_pclk(1);
        #1.0;
        drop_transfer(kind, 1, 2, $sformatf("%s, middle", what));
        wait_pclk(2);
        #1.0;
        drop_transfer(kind, 2, 3, $sformatf("%s, last cycle", what));
      end
    join
    wait_pclk(2);
  endtask

  // A write whose master holds apb_psel and apb_penable high through a
  // presetn pulse. presetn falls fall_offset from the edge that ends the
  // write's first access cycle, and rises 7 ns after a pclk edge once
  // low_cycles edges have passed and the link has sent the given number of
  // trailers. The synchronizer releases the port at the second edge after
  // that, so apb_pready must rise at the third.
  task automatic held_write(input logic [11:0] address, input logic [31:0] data, input realtime fall_offset,
                            input int low_cycles, input int trailers, input string what);
    logic [31:0] unused;
    logic error;
    int wait_states;
    int guard;
    int edges;
    u_apb.align();
    fork
      u_apb.transfer(1, address, data, unused, error, wait_states);
      begin
        @(posedge pclk);
        #(20.0 + fall_offset);
        check(apb_pready == (fall_offset > 0),
              $sformatf("%s: apb_pready %0d when presetn falls %0.1f ns from the end of the first access cycle",
                        what, apb_pready, fall_offset));
        presetn = 0;
        repeat (low_cycles) @(posedge pclk);
        guard = 0;
        while (u_link.trailers < trailers && guard < 2 * FRAME_WORDS) begin
          @(posedge clk_f);
          guard++;
        end
        check(u_link.trailers >= trailers,
              $sformatf("%s: %0d trailers in presetn, expected %0d", what, u_link.trailers, trailers));
        @(posedge pclk);
        #7.0;
        presetn = 1;
        edges = 0;
        while (!apb_pready && edges < 8) begin
          @(posedge pclk);
          #1.0;
          edges++;
        end
`ifdef CROSSING_INJECTION
        // with injection the release may be taken one edge late
        check(edges == 3 || edges == 4,
              $sformatf("%s: apb_pready %0d pclk edges after presetn rose, expected 3 or 4", what, edges));
`else
        check(edges == 3, $sformatf("%s: apb_pready %0d pclk edges after presetn rose, expected 3", what, edges));
`endif
      end
    join
    check(!error, $sformatf("%s: apb_pslverr", what));
  endtask

  // A COMMIT write held through presetn commits twice. Its first access
  // cycle ends before presetn falls, which commits the offsets written
  // before it with the enable, and once the port is out of reset it commits
  // the reset values. presetn stays low past the boundary at which the first
  // commit applies, so frame 1 runs the new offsets and the second commit
  // ends the stripe at the boundary of frame 2.
  task automatic test_presetn_held();
    logic [31:0] offsets01;
    logic [31:0] offsets23;
    int guard;
    string what;
    what = "COMMIT held through presetn";
    default_configuration();
    fill_rows(43);
    config_offset = '{6, 33, 0, 18};
    foreach (config_delay[c])
      config_delay[c] = 4'((c + 1) % 4 + 1);
    later_offset = '{25, 3, 41, 10};
    later_offset_frame = 1;
    offsets01 = {7'h0, later_offset[1], 7'h0, later_offset[0]};
    offsets23 = {7'h0, later_offset[3], 7'h0, later_offset[2]};
    prepare_stripe(150, 2, 43);
    start_stripe(what);

    // register write held through presetn, in the prefill
    held_write(OFFSET23, offsets23, -14.0, 5, 0, "register write held through presetn");
    u_apb.expect_read(OFFSET23, offsets23, "register write held through presetn");
    u_apb.expect_read(OFFSET01, 0, "OFFSET01 after the held register write");
    u_apb.expect_read(CTRL, 0, "CTRL after the held register write");

    // new offsets with the enable, committed early in frame 0
    write_configuration(1);
    u_apb.write(OFFSET01, offsets01);
    u_apb.write(OFFSET23, offsets23);
    guard = 0;
    while ((u_link.stripes <= launch_stripes || u_link.frames < 1) && guard < 4000) begin
      @(posedge clk_f);
      guard++;
    end
    check(u_link.frames == 1 && u_link.received_count < 200,
          $sformatf("%s: commit after %0d link words of frame %0d, expected early in frame 0", what,
                    u_link.received_count, u_link.frames - 1));
    held_write(COMMIT, 32'h1, 3.0, 0, 1, what);
    wait_commit_idle(what);
    u_apb.expect_read(CTRL, 0, "CTRL after the held COMMIT");
    u_apb.expect_read(OFFSET01, 0, "OFFSET01 after the held COMMIT");

    // frame 0 on the old offsets, frame 1 on the new, end header after it
    guard = 0;
    while (!u_link.end_seen && guard < 3 * FRAME_WORDS) begin
      @(posedge clk_f);
      guard++;
    end
    check(u_link.end_seen && u_link.end_number == 2,
          $sformatf("%s: end header seen %0d, numbered %0d, expected 2", what, u_link.end_seen,
                    u_link.end_number));
    check_words_compared(2 * FRAME_WORDS, what);
    check(u_link.end_stamp == estimate_stamp[error_edge(overhead_cycle(2))],
          $sformatf("%s: end header stamp %08h, expected %08h", what, u_link.end_stamp,
                    estimate_stamp[error_edge(overhead_cycle(2))]));
    u_stage.stop();
    u_source.active = 0;
    wait_clk_f(16);
    check(!bm_ready, $sformatf("%s: bm_ready high after the end header", what));
    check(!dfl_valid, $sformatf("%s: dfl_valid high after the end header", what));
  endtask

  task automatic test_presetn_traffic();
    logic [11:0] addresses [19];
    logic [31:0] data;
    int wait_states;
    longint release_edge;
    realtime release_time;
    realtime commit_time;
    string what;

    // stripe with offsets, delays and gains that a commit of reset values
    // would change
    what = "presetn traffic";
    bring_up();
    read_params();
    default_configuration();
    fill_rows(41);
    config_offset = '{9, 40, 0, 21};
    foreach (config_delay[c])
      config_delay[c] = 4'(c % 3 + 1);
    prepare_stripe(150, 6, 41);
    start_stripe(what);
    wait_frames(1, what);
    check_first_header_time(what);
    u_apb.write(IRQ_ENABLE, 32'h1E);

    // transfers in reset
    presetn_with_transfers(DROP_WRITE, "register write in presetn");
    presetn_with_transfers(DROP_COMMIT, "COMMIT write in presetn");
    presetn_with_transfers(DROP_READ, "read in presetn");

    // reset values, and the stripe on its running configuration past two
    // more frame boundaries
    addresses = '{CTRL, COMMIT, IRQ_STATUS, IRQ_ENABLE, ID, STRIPE_START, STEP, ROW_PITCH, ROWS_PER_COUNT, GAIN_P,
                  GAIN_I, MARGINS, STRIPE_ROWS, OFFSET01, OFFSET23, DELAY0, DELAY0 + 12'h4, DELAY0 + 12'h8,
                  DELAY0 + 12'hC};
    foreach (addresses[i])
      u_apb.expect_read(addresses[i], addresses[i] == MARGINS ? MARGINS_RESET : addresses[i] == ID ? ID_VALUE : 32'h0,
                        "register after presetn with transfers");
    u_apb.read(STATUS, data);
    check(data[0], $sformatf("%s: STATUS %08h after presetn, not streaming", what, data));
    wait_trailers(4, what);
    check_words_compared(4 * FRAME_WORDS, what);

    // an access in the first pclk cycle after presetn
    apb_reset_with_access(0, 1, "write after presetn traffic", wait_states);
    check(wait_states <= 3, $sformatf("%s: write after presetn took %0d wait states", what, wait_states));
    apb_reset_with_access(0, 0, "read after presetn traffic", wait_states);
    check(wait_states <= 3, $sformatf("%s: read after presetn took %0d wait states", what, wait_states));
    wait_trailers(5, what);
    check_words_compared(5 * FRAME_WORDS, what);

    // COMMIT written while rst_n alone is low: it waits for the reload after
    // the reset, then loads its own copy, enable included
    what = "COMMIT write in rst_n";
    assert_core_reset();
    u_stage.stop();
    u_source.active = 0;
    u_apb.expect_read(COMMIT, 1, "COMMIT in rst_n");
    default_configuration();
    fill_rows(42);
    config_offset = '{2, 17, 30, 8};
    foreach (config_delay[c])
      config_delay[c] = 4'((c + 2) % 6);
    prepare_stripe(150, 2, 42);
    write_configuration(1);
    fork
      begin
        commit(wait_states);
        commit_time = $realtime;
      end
      begin
        wait_pclk(8);
        release_core(0.4, release_edge);
        release_time = $realtime;
      end
    join
    check(wait_states > 5 && commit_time > release_time && u_ports.running,
          $sformatf("%s: COMMIT completed at %0.3f ns after %0d wait states, rst_n released at %0.3f ns", what,
                    commit_time, wait_states, release_time));
    wait_commit_idle(what);
    u_apb.expect_read(CTRL, 1, "CTRL after the COMMIT in rst_n");
    launch_stripe(1);
    check_stripe(2, what);
    disable_stripe(what);

    test_presetn_held();
  endtask

  // Runs apart from the dispatch, as the review cases do
  event presetn_requested;
  bit presetn_busy = 0;

  always @(presetn_requested) begin
    test_presetn_traffic();
    presetn_busy = 0;
  end

  task automatic run_presetn_traffic();
    presetn_busy = 1;
    -> presetn_requested;
    wait (!presetn_busy);
  endtask
