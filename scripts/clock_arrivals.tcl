# Clock arrivals and branches of register clock pins, for the clock reports
# (scripts/clock_skew_report.tcl, scripts/clock_branch_means.tcl); source it
# once the design, constraints and parasitics are read

# Clock arrival at a register clock pin, from the clk_f port
# Late arrivals are taken at both corners. A register behind a clock
# inverter counts from the falling edge of its clock.
proc latency {pin} {
  sta::find_timing 0
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set arrival [expr {[$path arrival] * 1e9}]
  if {[regexp {\S+ (\S+) v } [$path tag] -> clock]} {
    set arrival [expr {$arrival - [get_property [get_clocks $clock] period] / 2.0}]
  }
  return $arrival
}

# Tree branch whose root buffer a clock pin hangs below, up through single-input cells and clock gates
proc branch_of {pin} {
  for {set level 0} {$level < 40} {incr level} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[regexp {(clk_f_leaf|clk_f_capture|clk_h|clk_q|pclk)_root[0-9]*$} [get_full_name $cell] -> branch]} {
      return $branch
    }
    # A clock gate passes its clock pin's edge
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
      set pin [get_pins -of_objects $cell -filter "name == CLK"]
      continue
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} {
      return ""
    }
  }
  return ""
}
