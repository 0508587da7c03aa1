  // ------------------------------------------------------------------
  // Core reset in scan mode, where every reset synchronizer is bypassed by
  // its port. Included by the top-level testbench.

  // In scan mode the pclk side sees rst_n at once, so a read in the first
  // cycle after a short pulse shows whether the status and counter copies
  // were cleared in both stages of their synchronizers. scan_clk follows
  // pclk here, so the APB requester and the port checks keep their edges.
  always @(pclk)
    if (scan_clock_on_pclk)
      scan_clk = pclk;

  function automatic logic [15:0] gray_code(input int value);
    return 16'(value ^ (value >> 1));
  endfunction

  // Pulse rst_n in scan mode between two pclk edges and read the register
  // with its access cycle at the given edge after the pulse. The dividers
  // stay stopped, so no core output moves while every clock runs on
  // scan_clk.
  task automatic scan_reset_read(input logic [11:0] address, input int access_edge, input string what);
    logic [31:0] data;
    logic error;
    int wait_states;
    phase_sync = 0;
    scan_clock_on_pclk = 1;
    @(posedge pclk);
    #1.0;
    fork
      begin
        repeat (access_edge - 2) @(posedge pclk);
        #1.0;
        u_apb.transfer(0, address, 32'h0, data, error, wait_states);
      end
      begin
        // every clock is low when the muxes switch, so none of them rises
        @(negedge pclk);
        #1.0;
        scan_mode = 1;
        #1.0;
        rst_n = 0;
        u_link.abort();
        // longer than a clk_f period, so the port checks see it
        #6.5;
        rst_n = 1;
      end
    join
    check(!error && wait_states == 1, $sformatf("%s: read answered after %0d wait states, apb_pslverr %0d", what,
                                                wait_states, error));
    check(data == 0, $sformatf("%s: read 0x%03h gave %08h at pclk edge %0d after rst_n", what, address, data,
                               access_edge));

    // pclk is high, so the clock muxes can only fall on the way back
    @(posedge pclk);
    #1.0;
    scan_mode = 0;
    scan_clock_on_pclk = 0;
    phase_sync = 1;
  endtask

  // A stripe whose rows end in its first frame, so UNDERRUNS ends at a
  // count whose Gray code has its four low bits set
  task automatic scan_reset_stripe(input int rows, input string what);
    int underruns;
    restart_defaults(what);
    fill_rows(52);
    limit_rows(rows);
    prepare_stripe(100, 1, 52);
    stream_stripe(1, what);
    disable_stripe(what);
    wait_pclk(8);
    underruns = 0;
    for (int f = 0; f < u_link.trailers; f++)
      underruns += reference_underruns[f];
    check(gray_code(underruns) % 16 == 15, $sformatf("%s: %0d underruns, Gray code %04h", what, underruns,
                                                     gray_code(underruns)));
    u_apb.expect_read(UNDERRUNS, 32'(underruns), {what, ": UNDERRUNS before rst_n"});
    u_apb.expect_read(FRAMES, 32'(u_link.trailers), {what, ": FRAMES before rst_n"});
    u_apb.expect_read(STATUS, 32'h10, {what, ": STATUS before rst_n"});
    limit_rows(0);
  endtask

  task automatic test_scan_reset();
    logic [11:0] addresses [3];
    int rows;
    addresses = '{UNDERRUNS, FRAMES, STATUS};

    // the stripe rows that leave ten underruns in the first frame, modulo 16
    rows = 0;
    default_configuration();
    fill_rows(52);
    for (int candidate = 240; candidate < 256 && rows == 0; candidate++) begin
      limit_rows(candidate);
      prepare_stripe(100, 1, 52);
      if (reference_underruns[0] % 16 == 10)
        rows = candidate;
    end
    limit_rows(0);
    check(rows > 0, "scan reset: no stripe length gives ten underruns modulo 16");
    if (rows == 0)
      return;

    // a read with its access cycle at each of the first edges after the
    // pulse, since each copy passes its synchronizer and one more register
    foreach (addresses[i])
      for (int access_edge = 2; access_edge <= 4; access_edge++) begin
        string what;
        what = $sformatf("scan reset, read 0x%03h at edge %0d", addresses[i], access_edge);
        scan_reset_stripe(rows, what);
        scan_reset_read(addresses[i], access_edge, what);
      end
    restart_block("scan reset, end");
  endtask
