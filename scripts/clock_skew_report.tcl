# Crossing skew, domain skew and insertion delay on the routed database, one corner a session
#
#   CLOCK_REPORT_ODB=6_final.odb CLOCK_REPORT_SPEF=slow.spef CLOCK_REPORT_CORNER=slow \
#     openroad -exit -no_init scripts/clock_skew_report.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/corner_design.tcl
set corner [setting CLOCK_REPORT_CORNER slow]
set skew_limit [setting CLOCK_REPORT_SKEW_LIMIT 0.6]
set targets [dict create clk_f [setting CLOCK_REPORT_CLK_F_TARGET 2.7] \
  clk_h [setting CLOCK_REPORT_DIVIDED_TARGET 3.2] clk_q [setting CLOCK_REPORT_DIVIDED_TARGET 3.2]]
set tolerance_pct [setting CLOCK_REPORT_TOLERANCE_PCT 5]
set domains {clk_f clk_h clk_q}

# Design at one corner
if {$corner ni {slow fast}} {
  puts "ERROR: CLOCK_REPORT_CORNER is $corner, not slow or fast"
  exit 2
}
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db $::env(CLOCK_REPORT_ODB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc [setting CLOCK_REPORT_SDC $root/flow/judith_bsf.sdc]
set_propagated_clock [all_clocks]

# Without a SPEF the placement estimate serves, for a look before routing
if {[setting CLOCK_REPORT_SPEF ""] ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "note: no SPEF given, wire parasitics estimated from placement"
}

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

proc register_of {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

# Tree branch whose root buffer a clock pin hangs below, up through single-input cells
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
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} {
      return ""
    }
  }
  return ""
}

set failures 0
set clock_pin_of [dict create]
set means [dict create]
set pair_branches {}

# Domain skew and mean insertion
# The root dividers are clock-tree cells and are left out of clk_f.
puts "\nDomain skew and insertion at the $corner corner (ns)"
puts [format "%-6s %6s %8s %8s %8s %7s %8s  %s" domain sinks min max skew mean target result]
foreach domain $domains {
  set latencies {}
  foreach pin [all_registers -clock $domain -clock_pins] {
    dict set clock_pin_of $domain [register_of $pin] [get_full_name $pin]
    if {[string match u_clock/u_divider_* [register_of $pin]]} {
      continue
    }
    set arrival [latency $pin]
    lappend latencies $arrival
  }
  set sorted [lsort -real $latencies]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set skew [expr {$high - $low}]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  dict set means $domain $mean
  set target [dict get $targets $domain]
  set result PASS
  if {$skew > $skew_limit} {
    set result "FAIL skew"
  }
  # Insertion targets are set at the slow corner only
  if {$corner eq "slow" && abs($mean - $target) > $target * $tolerance_pct / 100.0} {
    set result [expr {$result eq "PASS" ? "FAIL insertion" : "$result, insertion"}]
  }
  if {$result ne "PASS"} {
    incr failures
  }
  set shown_target -
  if {$corner eq "slow"} {
    set shown_target [format %.3f $target]
  }
  puts [format "%-6s %6d %8.3f %8.3f %8.3f %7.3f %8s  %s" $domain [llength $latencies] $low $high $skew $mean \
    $shown_target $result]
}

# Crossing register pairs
puts "\nCrossing register pairs at the $corner corner (ns, capture minus launch, limit $skew_limit)"
puts [format "%-6s %-6s %6s %9s %9s %9s %6s" launch capture pairs "min diff" "max diff" "worst" fails]
# Paths into a scan input are shift paths, whose lockup latches join the trees, not crossings
set pair_lines {}
foreach launch $domains {
  foreach capture $domains {
    if {$launch eq $capture} {
      continue
    }
    set pairs [dict create]
    set path_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
    foreach path_end $path_ends {
      set path [$path_end path]
      set end_pin [$path pin]
      if {[regexp {/(SCD|SCE)$} [get_full_name $end_pin]]} {
        continue
      }
      set start_pin [[$path start_path] pin]
      set start_register [register_of $start_pin]
      set end_register [register_of $end_pin]
      if {![dict exists $clock_pin_of $launch $start_register] || ![dict exists $clock_pin_of $capture $end_register]} {
        continue
      }
      dict set pairs "[dict get $clock_pin_of $launch $start_register] [dict get $clock_pin_of $capture $end_register]" 1
    }
    set low ""
    set high ""
    set worst 0.0
    set misses 0
    foreach pair [dict keys $pairs] {
      lassign $pair start_clock end_clock
      set start_arrival [latency [get_pins $start_clock]]
      set end_arrival [latency [get_pins $end_clock]]
      set difference [expr {$end_arrival - $start_arrival}]
      if {$low eq "" || $difference < $low} {
        set low $difference
      }
      if {$high eq "" || $difference > $high} {
        set high $difference
      }
      if {abs($difference) > abs($worst)} {
        set worst $difference
      }
      lappend pair_branches [list $difference [branch_of [get_pins $start_clock]] [branch_of [get_pins $end_clock]]]
      set verdict ok
      if {abs($difference) > $skew_limit} {
        incr misses
        set verdict FAIL
      }
      lappend pair_lines [format "%-5s %s %.3f -> %s %.3f  %+.3f" $verdict [register_of [get_pins $start_clock]] \
        $start_arrival [register_of [get_pins $end_clock]] $end_arrival $difference]
    }
    if {![dict size $pairs]} {
      puts [format "%-6s %-6s %6d" $launch $capture 0]
      continue
    }
    puts [format "%-6s %-6s %6d %+9.3f %+9.3f %+9.3f %6d" $launch $capture [dict size $pairs] $low $high $worst $misses]
    if {$misses} {
      incr failures
    }
  }
}

# Every pair, for the record
set pair_file [setting CLOCK_REPORT_PAIRS ""]
if {$pair_file ne ""} {
  set channel [open $pair_file w]
  puts $channel [join $pair_lines \n]
  close $channel
  puts "\n[llength $pair_lines] pairs written to $pair_file"
}

# Clock trims for the ECO
# Each domain root is trimmed up to its insertion target, with the clk_f
# target on the leaf branch. The packer capture branch is then trimmed until
# its earliest capture, after the other trims, lies a margin inside the
# limit. Branches that are late already get no trim.
set trim_file [setting CLOCK_REPORT_TRIM ""]
if {$trim_file ne ""} {
  if {$corner ne "slow"} {
    puts "ERROR: clock trims are taken at the slow corner only"
    exit 2
  }
  set trims [dict create clk_f_leaf 0.0 clk_f_capture 0.0 clk_h 0.0 clk_q 0.0 pclk 0.0]
  foreach {branch domain} {clk_f_leaf clk_f clk_h clk_h clk_q clk_q} {
    dict set trims $branch [expr {max(0.0, [dict get $targets $domain] - [dict get $means $domain])}]
  }
  set capture_floor [expr {[setting CLOCK_REPORT_TRIM_MARGIN 0.1] - $skew_limit}]
  set capture_worst ""
  foreach pair $pair_branches {
    lassign $pair difference launch_branch capture_branch
    if {$launch_branch eq "" || $capture_branch eq ""} {
      puts "ERROR: a crossing register hangs below no branch root"
      exit 2
    }
    if {$capture_branch eq "clk_f_capture"} {
      set shifted [expr {$difference - [dict get $trims $launch_branch]}]
      if {$capture_worst eq "" || $shifted < $capture_worst} {
        set capture_worst $shifted
      }
    }
  }
  if {$capture_worst eq ""} {
    puts "ERROR: no crossing pair captures below the clk_f capture branch"
    exit 2
  }
  dict set trims clk_f_capture [expr {max(0.0, $capture_floor - $capture_worst)}]
  set expected 0.0
  foreach pair $pair_branches {
    lassign $pair difference launch_branch capture_branch
    set shifted [expr {$difference + [dict get $trims $capture_branch] - [dict get $trims $launch_branch]}]
    if {abs($shifted) > abs($expected)} {
      set expected $shifted
    }
  }
  set line {}
  foreach branch {clk_f_leaf clk_f_capture clk_h clk_q} {
    lappend line $branch [format %.3f [dict get $trims $branch]]
  }
  set channel [open $trim_file w]
  puts $channel $line
  close $channel
  puts "\nclock trims: $line in $trim_file, worst crossing pair after them [format %+.3f $expected] ns"
}

if {$failures} {
  puts "\nclock_skew_report: $failures FAIL at the $corner corner"
  exit 1
}
puts "\nclock_skew_report: PASS at the $corner corner"
exit 0
