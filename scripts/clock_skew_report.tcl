# Crossing skew, domain skew and insertion delay on the routed database, one corner a session
#
#   CLOCK_REPORT_ODB=6_final.odb CLOCK_REPORT_SPEF=slow.spef CLOCK_REPORT_CORNER=slow \
#     [CLOCK_REPORT_CROSSINGS=crossings_slow.rpt] openroad -exit -no_init scripts/clock_skew_report.tcl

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
  source $root/flow/clock_rc.tcl
  estimate_parasitics -placement
  puts "note: no SPEF given, wire parasitics estimated from placement"
}

source $root/scripts/clock_arrivals.tcl

proc register_of {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

set failures 0
set clock_pin_of [dict create]
set means [dict create]
set pair_branches {}

# Per-crossing report: every pair with its arrivals, the pairs left out, and
# a summary by crossing class, written when a file is named for it
set crossing_file [setting CLOCK_REPORT_CROSSINGS ""]
set path_limit 100000
set endpoint_limit 1000
set domain_arrivals [dict create]
set pair_records {}
set gate_records {}
set left_out [dict create]
set truncated {}
set completed {}

# Least, greatest and largest-magnitude of a list of capture-minus-launch
# differences; the first of equal magnitudes counts
proc difference_range {differences} {
  set sorted [lsort -real $differences]
  set worst 0.0
  foreach difference $differences {
    if {abs($difference) > abs($worst)} {
      set worst $difference
    }
  }
  return [list [lindex $sorted 0] [lindex $sorted end] $worst]
}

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
    dict lappend domain_arrivals $domain [list $arrival [register_of $pin]]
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
      -group_path_count $path_limit -endpoint_path_count $endpoint_limit -unique_paths_to_endpoint]
    if {[llength $path_ends] >= $path_limit} {
      lappend truncated "$launch to $capture: [llength $path_ends] paths, the search limit"
    }
    set endpoint_paths [dict create]
    foreach path_end $path_ends {
      set path [$path_end path]
      set end_pin [$path pin]
      dict incr endpoint_paths [get_full_name $end_pin]
      set start_pin [[$path start_path] pin]
      if {[regexp {/(SCD|SCE)$} [get_full_name $end_pin]]} {
        dict set left_out "$launch $capture" "[get_full_name $start_pin] [get_full_name $end_pin]" \
          "shift path into a scan pin"
        continue
      }
      if {[$start_pin is_top_level_port] || [$end_pin is_top_level_port]} {
        dict set left_out "$launch $capture" "[get_full_name $start_pin] [get_full_name $end_pin]" "port path"
        continue
      }
      set start_register [register_of $start_pin]
      set end_register [register_of $end_pin]
      # A clock gate captures its enable at its own clock pin
      set end_cell [get_cells -of_objects $end_pin]
      if {[get_property $end_cell ref_name] eq "sg13g2_slgcp_1" && ![dict exists $clock_pin_of $capture $end_register]} {
        dict set clock_pin_of $capture $end_register [get_full_name [get_pins -of_objects $end_cell -filter "name == CLK"]]
      }
      if {![dict exists $clock_pin_of $launch $start_register] || ![dict exists $clock_pin_of $capture $end_register]} {
        dict set left_out "$launch $capture" "[get_full_name $start_pin] [get_full_name $end_pin]" \
          "cell that is not a register of the two clocks"
        continue
      }
      dict set pairs "[dict get $clock_pin_of $launch $start_register] [dict get $clock_pin_of $capture $end_register]" 1
    }

    # An endpoint whose search stopped at its path limit may have more start
    # registers. For the per-crossing report each start register in its
    # fan-in that is not among the pairs yet is timed to it alone.
    dict for {end_name count} $endpoint_paths {
      if {$count < $endpoint_limit} {
        continue
      }
      if {$crossing_file eq "" || [catch {register_of [set end_pin [get_pins $end_name]]} end_register]
          || ![dict exists $clock_pin_of $capture $end_register]} {
        lappend truncated "$launch to $capture: $count paths to $end_name, the search limit"
        continue
      }
      set end_clock [dict get $clock_pin_of $capture $end_register]
      set added 0
      foreach start_pin [get_fanin -to $end_pin -startpoints_only -flat] {
        set start_register [register_of $start_pin]
        if {![dict exists $clock_pin_of $launch $start_register]} {
          continue
        }
        set start_clock [dict get $clock_pin_of $launch $start_register]
        if {[dict exists $pairs "$start_clock $end_clock"]} {
          continue
        }
        if {[llength [find_timing_paths -from [get_pins $start_clock] -to $end_pin -path_delay max]]} {
          dict set pairs "$start_clock $end_clock" 1
          incr added
        }
      }
      lappend completed [list "$launch to $capture" $end_name $added]
    }
    set differences {}
    set misses 0
    foreach pair [dict keys $pairs] {
      lassign $pair start_clock end_clock
      set start_arrival [latency [get_pins $start_clock]]
      set end_arrival [latency [get_pins $end_clock]]
      set difference [expr {$end_arrival - $start_arrival}]
      # A gate's clock pin stands a feed, a gate and a leaf buffer ahead of
      # its registers by design, so its enable's pair is listed apart and
      # judged by sign-off's setup and hold alone
      if {[get_property [get_cells -of_objects [get_pins $end_clock]] ref_name] eq "sg13g2_slgcp_1"} {
        lappend gate_records [list $launch $capture [register_of [get_pins $start_clock]] $start_arrival \
          [register_of [get_pins $end_clock]] $end_arrival $difference]
        continue
      }
      lappend differences $difference
      set launch_branch [branch_of [get_pins $start_clock]]
      set capture_branch [branch_of [get_pins $end_clock]]
      lappend pair_branches [list $difference $launch_branch $capture_branch]
      set verdict ok
      if {abs($difference) > $skew_limit} {
        incr misses
        set verdict FAIL
      }
      lappend pair_records [list $launch $capture $capture_branch [register_of [get_pins $start_clock]] $start_arrival \
        [register_of [get_pins $end_clock]] $end_arrival $difference $verdict]
      lappend pair_lines [format "%-5s %s %.3f -> %s %.3f  %+.3f" $verdict [register_of [get_pins $start_clock]] \
        $start_arrival [register_of [get_pins $end_clock]] $end_arrival $difference]
    }
    if {![llength $differences]} {
      puts [format "%-6s %-6s %6d" $launch $capture 0]
      continue
    }
    lassign [difference_range $differences] low high worst
    puts [format "%-6s %-6s %6d %+9.3f %+9.3f %+9.3f %6d" $launch $capture [llength $differences] $low $high $worst $misses]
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

# Per-crossing report
# It repeats the verdicts above and adds what they leave implicit: a search
# cut at its limit, or a crossing of the architecture with no pair found,
# means the crossings were not all judged, so either fails the report.
if {$crossing_file ne ""} {
  set excerpt {}
  set spef [setting CLOCK_REPORT_SPEF ""]
  if {$spef eq ""} {
    set spef "none, wires estimated from placement (an estimate, not a sign-off figure)"
  }
  lappend excerpt "Clock crossings and domains at the $corner corner" \
    "database:   $::env(CLOCK_REPORT_ODB)" "parasitics: $spef" \
    "Arrivals are late clock arrivals at register and SRAM clock pins from the clk_f port, with the" \
    "constraints' derates. A register behind a clock inverter counts from its clock's falling edge." ""

  # Wiring of another database leaves nets partly annotated
  if {[setting CLOCK_REPORT_SPEF ""] ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [string trim [sta::redirect_string_end]]
    if {![regexp {Found 0 partially unannotated} $annotation]} {
      lappend excerpt "FAIL the parasitics do not match the database: [join [split $annotation \n] {, }]" ""
      incr failures
    }
  }

  # Domains
  lappend excerpt "Domains (ns): skew limit $skew_limit, insertion within ${tolerance_pct}% of its target at the slow corner" \
    [format "%-6s %6s %8s %8s %7s %7s %15s  %s" domain sinks earliest latest skew mean "target window" result]
  set domain_notes {}
  foreach domain $domains {
    set sorted [lsort -real -index 0 [dict get $domain_arrivals $domain]]
    lassign [lindex $sorted 0] low low_register
    lassign [lindex $sorted end] high high_register
    set skew [expr {$high - $low}]
    set mean [dict get $means $domain]
    set target [dict get $targets $domain]
    set margin [expr {$target * $tolerance_pct / 100.0}]
    set window [format "%.3f-%.3f" [expr {$target - $margin}] [expr {$target + $margin}]]
    set result PASS
    if {$skew > $skew_limit} {
      set result "FAIL skew"
    }
    if {$corner eq "slow" && abs($mean - $target) > $margin} {
      set result [expr {$result eq "PASS" ? "FAIL insertion" : "$result, insertion"}]
    }
    if {$corner ne "slow"} {
      set window "- (slow only)"
    }
    lappend excerpt [format "%-6s %6d %8.3f %8.3f %7.3f %7.3f %15s  %s" $domain [llength $sorted] $low $high $skew \
      $mean $window $result]
    lappend domain_notes "  $domain earliest [format %.3f $low] $low_register" \
      "  $domain latest   [format %.3f $high] $high_register"
  }
  lappend excerpt {*}$domain_notes \
    "  The root dividers (u_clock/u_divider_*) are clock-tree cells and are left out of clk_f." ""

  # Crossing classes
  # A class is a pair of clocks and a pair of units. clk_f captures are also
  # split by the tree branch they hang on, so that the packer's capture
  # branch stands apart from the plain clk_f leaves.
  set classes [dict create]
  foreach record $pair_records {
    lassign $record launch capture capture_branch start_register - end_register
    if {$capture eq "clk_f"} {
      set capture [expr {$capture_branch eq "" ? "clk_f_unbranched" : $capture_branch}]
    }
    set units "[lindex [split $start_register /] 0] -> [lindex [split $end_register /] 0]"
    dict lappend classes [list "$launch -> $capture" $units] $record
  }
  foreach launch $domains {
    foreach capture $domains {
      set found 0
      foreach record $pair_records {
        if {[lrange $record 0 1] eq [list $launch $capture]} {
          set found 1
          break
        }
      }
      if {$launch ne $capture && !$found} {
        dict set classes [list "$launch -> $capture" -] {}
      }
    }
  }
  lappend excerpt "Crossing classes (ns, capture minus launch, limit +/-$skew_limit)" \
    [format "%-22s %-26s %5s %7s %7s %8s %8s %8s %7s %5s" clocks units pairs launch capture "min diff" "max diff" \
      worst margin fails]
  set class_lines {}
  dict for {class records} $classes {
    lassign $class label units
    if {![llength $records]} {
      lappend class_lines [format "%-22s %-26s %5d" $label $units 0]
      continue
    }
    set launch_sum 0.0
    set capture_sum 0.0
    set differences {}
    set fails 0
    foreach record $records {
      lassign $record - - - - start_arrival - end_arrival difference verdict
      set launch_sum [expr {$launch_sum + $start_arrival}]
      set capture_sum [expr {$capture_sum + $end_arrival}]
      lappend differences $difference
      if {$verdict ne "ok"} {
        incr fails
      }
    }
    lassign [difference_range $differences] low high worst
    set count [llength $records]
    lappend class_lines [format "%-22s %-26s %5d %7.3f %7.3f %+8.3f %+8.3f %+8.3f %7.3f %5d" $label $units $count \
      [expr {$launch_sum / $count}] [expr {$capture_sum / $count}] $low $high $worst \
      [expr {$skew_limit - abs($worst)}] $fails]
  }
  lappend excerpt {*}[lsort -dictionary $class_lines] "  launch and capture are the mean arrivals of the pairs' registers"

  # Every crossing of the architecture must have pairs
  set class_names [dict create "clk_h clk_f" "packer input" "clk_q clk_h" "stage error" "clk_h clk_q" "events"]
  set missing {}
  dict for {domain_pair name} $class_names {
    set found 0
    foreach record $pair_records {
      if {[lrange $record 0 1] eq $domain_pair} {
        incr found
      }
    }
    if {!$found} {
      lappend missing "[join $domain_pair " -> "] ($name)"
    }
  }
  foreach class $missing {
    lappend excerpt "FAIL no register pair found for the crossing $class"
    incr failures
  }
  lappend excerpt ""

  # Pairs left out
  # pclk is asynchronous to the core clocks: its crossings pass synchronizers
  # and are bounded by set_max_delay, so arrival skew does not apply to them.
  foreach {launch capture} {pclk clk_f clk_f pclk pclk clk_h clk_h pclk pclk clk_q clk_q pclk} {
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                        -group_path_count $path_limit -endpoint_path_count $endpoint_limit -unique_paths_to_endpoint] {
      set path [$path_end path]
      dict set left_out "$launch $capture" "[get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]" \
        "asynchronous pclk crossing"
    }
  }
  lappend excerpt "Left out (launch and capture pins, each counted once)"
  set reason_counts [dict create]
  dict for {domain_pair pins} $left_out {
    dict for {pin_pair reason} $pins {
      dict incr reason_counts "$reason|[join $domain_pair " -> "]"
    }
  }
  set reasons [dict create \
    "asynchronous pclk crossing" "synchronized, bounded by set_max_delay -ignore_clock_latency" \
    "shift path into a scan pin" "lockup latches and chain segments, timed in the shift mode" \
    "port path" "a port, timed against the clock's mean arrival, not a register pair" \
    "cell that is not a register of the two clocks" "no register pair"]
  dict for {reason why} $reasons {
    set counts {}
    dict for {key count} $reason_counts {
      lassign [split $key |] counted domain_pair
      if {$counted eq $reason} {
        lappend counts "$domain_pair $count"
      }
    }
    if {![llength $counts]} {
      set counts none
    }
    lappend excerpt "  $reason: [join $counts {, }]" "    ($why)"
  }
  lappend excerpt ""

  # Worst pairs
  set worst_count [setting CLOCK_REPORT_WORST 5]
  set ranked {}
  foreach record $pair_records {
    lappend ranked [list [expr {abs([lindex $record 7])}] $record]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  lappend excerpt "Worst pairs (ns)" [format "%-5s %-13s %7s %7s %7s  %s" result crossing diff launch capture \
    "launch register -> capture register"]
  foreach entry [lrange $ranked 0 [expr {$worst_count - 1}]] {
    lassign [lindex $entry 1] launch capture - start_register start_arrival end_register end_arrival difference verdict
    lappend excerpt [format "%-5s %-13s %+7.3f %7.3f %7.3f  %s -> %s" $verdict "$launch->$capture" $difference \
      $start_arrival $end_arrival $start_register $end_register]
  }
  lappend excerpt ""

  # Verdict
  set pair_fails 0
  foreach record $pair_records {
    if {[lindex $record end] ne "ok"} {
      incr pair_fails
    }
  }
  if {[llength $completed]} {
    set added 0
    foreach endpoint $completed {
      incr added [lindex $endpoint 2]
    }
    lappend excerpt "note: [llength $completed] endpoints reached the search limit of $endpoint_limit paths; start\
      registers added from their fan-in: $added"
  }
  foreach cut $truncated {
    lappend excerpt "FAIL path search cut at its limit, $cut"
    incr failures
  }
  lappend excerpt "crossing report: [llength $pair_records] pairs, $pair_fails over the limit, [llength $missing] crossings\
    without a pair, [llength $truncated] searches cut, [llength $gate_records] gate enables listed apart;\
    [expr {$failures ? "FAIL" : "PASS"}] at the $corner corner"

  # Report file: the summary, then every pair and every pair left out
  set channel [open $crossing_file w]
  puts $channel [join $excerpt \n]
  puts $channel "\nAll crossing pairs (ns)"
  puts $channel [format "%-5s %-13s %-13s %7s %7s %7s  %s" result crossing "capture tree" diff launch capture \
    "launch register -> capture register"]
  foreach record [lsort -index 7 -real $pair_records] {
    lassign $record launch capture capture_branch start_register start_arrival end_register end_arrival difference \
      verdict
    puts $channel [format "%-5s %-13s %-13s %+7.3f %7.3f %7.3f  %s -> %s" $verdict "$launch->$capture" \
      $capture_branch $difference $start_arrival $end_arrival $start_register $end_register]
  }
  puts $channel "\nClock gate enables, launch register to the gate's clock pin (ns, not judged against the limit)"
  foreach record [lsort -index 6 -real $gate_records] {
    lassign $record launch capture start_register start_arrival gate gate_arrival difference
    puts $channel [format "gate  %-13s %+7.3f %7.3f %7.3f  %s -> %s" "$launch->$capture" $difference $start_arrival \
      $gate_arrival $start_register $gate]
  }
  puts $channel "\nEndpoints completed from their fan-in (start registers added)"
  foreach endpoint $completed {
    lassign $endpoint domain_pair end_name added
    puts $channel "$domain_pair  $end_name  $added"
  }
  puts $channel "\nPairs left out (launch pin -> capture pin)"
  dict for {domain_pair pins} $left_out {
    dict for {pin_pair reason} $pins {
      lassign $pin_pair start_pin end_pin
      puts $channel "[join $domain_pair ->]  $start_pin -> $end_pin  ($reason)"
    }
  }
  close $channel
  puts ""
  foreach line $excerpt {
    puts $line
  }
  puts "\nevery pair written to $crossing_file"
}

# Clock trims for the ECO
# A domain is trimmed only where its mean lies outside its insertion window
# (the target within the tolerance), and then only as far as
# CLOCK_TRIM_INSIDE (0.04 ns; the ECO takes the same setting) inside the
# window's near edge, since every trim moves the launch and capture clocks of
# paths whose hold the tree stage has already met. The window judges the mean
# over every register of the domain, and clk_f's registers hang below two
# branches, the leaves and the packer capture, in about equal numbers: both
# take the domain's trim, so that the mean moves by the trim and the
# domain's skew stays as it is. The packer capture branch then takes more
# delay where its earliest capture, after the other trims, would lie less
# than a margin inside the crossing limit.
set trim_file [setting CLOCK_REPORT_TRIM ""]
if {$trim_file ne ""} {
  if {$corner ne "slow"} {
    puts "ERROR: clock trims are taken at the slow corner only"
    exit 2
  }
  set trims [dict create clk_f_leaf 0.0 clk_f_capture 0.0 clk_h 0.0 clk_q 0.0 pclk 0.0]
  set inside [setting CLOCK_TRIM_INSIDE 0.04]
  foreach {domain branches} {clk_f {clk_f_leaf clk_f_capture} clk_h clk_h clk_q clk_q} {
    set target [dict get $targets $domain]
    set margin [expr {$target * $tolerance_pct / 100.0}]
    set mean [dict get $means $domain]
    set trim 0.0
    if {$mean > $target + $margin} {
      set trim [expr {$target + $margin - $inside - $mean}]
    } elseif {$mean < $target - $margin} {
      set trim [expr {$target - $margin + $inside - $mean}]
    }
    foreach branch $branches {
      dict set trims $branch $trim
    }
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
      set shifted [expr {$difference + [dict get $trims clk_f_capture] - [dict get $trims $launch_branch]}]
      if {$capture_worst eq "" || $shifted < $capture_worst} {
        set capture_worst $shifted
      }
    }
  }
  if {$capture_worst eq ""} {
    puts "ERROR: no crossing pair captures below the clk_f capture branch"
    exit 2
  }
  dict set trims clk_f_capture [expr {[dict get $trims clk_f_capture] + max(0.0, $capture_floor - $capture_worst)}]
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
