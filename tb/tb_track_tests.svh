// SR-5: dfl_track carries the part of the stage error that the interpolator leaves

  // Row product of the reference error register, per clk_q edge
  longint estimate_product [0:MAX_EDGES-1];

  // dfl_track from the row product, as the specification defines it: the
  // bits below the 6-bit fraction kept to 2^-20 row, times ROW_PITCH kept to
  // 2^-6 count, in counts with 8 fraction bits. It takes the rail of the
  // error's sign while the integer row saturates.
  function automatic logic [15:0] residual_track(input longint product, input bit saturated);
    longint residual_rows;
    longint pitch;
    if (saturated)
      return product < 0 ? 16'h8000 : 16'h7FFF;
    residual_rows = (product & ((64'sd1 <<< 28) - 1)) >>> 14;
    pitch = longint'(config_row_pitch[24:10]);
    return 16'((residual_rows * pitch) >>> 18);
  endfunction

  // Error in counts that the rows and fraction of edge n apply
  function automatic real applied_counts(input int n);
    return (real'(estimate_row[n]) + real'(estimate_fraction[n]) / 64.0) * real'(config_row_pitch) / 65536.0;
  endfunction

  // Every word of the launched stripe from received word `first` on: it lies
  // below the fraction's LSB, and with the applied rows gives the whole error
  // of the reference within two LSBs. Rows and fraction are the reference's,
  // which the link comparison holds the block to.
  task automatic check_track_words(input int first, input string what);
    real quantum;
    int checked;
    int zeros;
    int mismatches;
    quantum = real'(config_row_pitch) / 65536.0 / 64.0;
    checked = 0;
    zeros = 0;
    mismatches = 0;
    for (int k = first; k < u_deflector.received_count && start_edge + k < estimate_edges; k++) begin
      int n;
      real error;
      real word;
      n = start_edge + k;
      if (estimate_saturated[n])
        continue;
      error = real'(estimate_product[n]) / real'(64'sd1 <<< 34) * real'(config_row_pitch) / 65536.0;
      word = real'($signed(u_deflector.received[k])) / 256.0;
      if (word < 0.0 || word >= quantum || error - applied_counts(n) - word > 2.0 / 256.0
          || error - applied_counts(n) - word < -2.0 / 256.0) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s: word %0d is %0.4f counts, the error %0.4f counts less the applied %0.4f", what, k,
                         word, error, applied_counts(n)));
      end
      zeros += u_deflector.received[k] == 0;
      checked++;
    end
    check(checked >= 100, $sformatf("%s: only %0d tracking words checked", what, checked));
    check(zeros * 10 < checked, $sformatf("%s: %0d of %0d tracking words are zero", what, zeros, checked));
  endtask

  // The model's case, then a stage that steps to 3.25 rows ahead of its
  // nominal at pitch 64 and drifts by 1/64 count per clk_q from there
  task automatic test_track();
    play_case("track");

    restart_defaults("track");
    fill_rows(46);
    trajectory_step_index[0] = 210;
    trajectory_step_size[0] = 208 - 20;
    trajectory_speed_offset = 1024;
    prepare_stripe(200, 2, 46);
    check(estimate_row[start_edge + 60] == 3, $sformatf("track: reference error at row %0d, not 3",
                                                        estimate_row[start_edge + 60]));
    stream_stripe(2, "track");
    check_track_words(40, "track");
    disable_stripe("track");
  endtask

  // Rows applied plus received word k of the launched stripe, in counts
  function automatic real total_counts(input int k);
    return applied_counts(start_edge + k) + real'($signed(u_deflector.received[k])) / 256.0;
  endfunction
