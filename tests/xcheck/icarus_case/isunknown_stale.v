`timescale 1ns/1ps

// $isunknown of a concatenation, every bit of it known, before and after other system task calls
module isunknown_stale;

  reg a = 1'b0;
  reg b = 1'b1;
  reg [7:0] c = 8'h5A;
  reg [95:0] wide = 96'h0123_4567_89AB_CDEF_0123_4567;
  wire [9:0] joined = {a, b, c};

  reg clk = 0;
  reg printed = 0;
  reg unknown_clean;
  reg unknown_after_display;
  reg unknown_after_wide;
  reg unknown_joined;
  reg unknown_parts;
  reg unknown_reduction;
  integer x_count;
  integer later_checks = 0;
  integer later_faults = 0;

  always #5 clk = ~clk;

  initial begin
    #1;
    // A variable read as a vector leaves every bit of the result buffer's words defined
    if ($isunknown(wide))
      $display("unexpected: wide reads unknown");
    unknown_clean = $isunknown({a, b, c});

    $display("display of a known 96-bit value: %h", wide);
    unknown_after_display = $isunknown({a, b, c});

    if ($isunknown(wide))
      $display("unexpected: wide reads unknown");
    unknown_after_wide = $isunknown({a, b, c});

    $display("display again: %h", wide);
    unknown_joined = $isunknown(joined);

    $display("display again: %h", wide);
    unknown_parts = $isunknown(a) | $isunknown(b) | $isunknown(c);

    $display("display again: %h", wide);
    unknown_reduction = (^{a, b, c}) === 1'bx;

    $display("display again: %h", wide);
    x_count = $countbits({a, b, c}, 1'bx);

    $display("{a, b, c} = %b", {a, b, c});
    $display("$isunknown({a, b, c}) after a vector read         %b", unknown_clean);
    $display("$isunknown({a, b, c}) after a $display            %b", unknown_after_display);
    $display("$isunknown({a, b, c}) after a vector read, again  %b", unknown_after_wide);
    $display("$isunknown(joined), a net of {a, b, c}            %b", unknown_joined);
    $display("$isunknown of each of a, b and c                  %b", unknown_parts);
    $display("(^{a, b, c}) === 1'bx                             %b", unknown_reduction);
    $display("$countbits({a, b, c}, 1'bx)                       %0d", x_count);
  end

  // The bench's pattern: a monitor prints on one edge, and a check on later edges finds unknown bits
  always @(posedge clk)
    if ($time > 10 && !printed) begin
      $display("monitor at %0d ns", $time);
      printed = 1;
    end

  always @(negedge clk)
    if ($time > 10 && $time < 60) begin
      later_checks = later_checks + 1;
      if ($isunknown({a, b, c})) begin
        later_faults = later_faults + 1;
        $display("check at %0d ns: $isunknown({a, b, c}) is 1 with {a, b, c} = %b", $time, {a, b, c});
      end
    end

  initial begin
    #70;
    $display("%0d of %0d later checks reported unknown", later_faults, later_checks);
    if (unknown_clean || unknown_joined || unknown_parts || unknown_reduction || x_count != 0)
      $display("unexpected: a reading that does not go through the shared buffer reported unknown");
    if (unknown_after_display || later_faults != 0)
      $display("ISUNKNOWN STALE: a known concatenation was reported unknown");
    else
      $display("ISUNKNOWN CONSISTENT");
    $finish;
  end

endmodule
