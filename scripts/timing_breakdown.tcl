# Setup (or hold) misses of a database by capture clock and unit, and the
# worst paths of each clock with their stages and where they run
#
# One mode and corner a session, against a given extraction, as sign-off
# times them. Environment: BREAKDOWN_ODB, BREAKDOWN_SPEF, BREAKDOWN_CORNER
# (slow or fast), BREAKDOWN_MODE (func or shift), BREAKDOWN_KIND (max for
# setup, min for hold; max by default), BREAKDOWN_PATHS (worst paths a clock,
# 20 by default), BREAKDOWN_OUT (report file). CLK_F_PERIOD sets the grade.
# Every endpoint is counted once, by its worst path. The unit is the first
# level of the endpoint's instance name. A path's stages are its cell
# outputs; each is listed with its cell, its delay and the distance from the
# stage before it.

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/corner_session.tcl

foreach name {BREAKDOWN_ODB BREAKDOWN_SPEF BREAKDOWN_CORNER BREAKDOWN_MODE BREAKDOWN_OUT} {
  if {![info exists ::env($name)]} {
    error "timing breakdown: $name is not set"
  }
}
set corner $::env(BREAKDOWN_CORNER)
set mode $::env(BREAKDOWN_MODE)
set kind [expr {[info exists ::env(BREAKDOWN_KIND)] ? $::env(BREAKDOWN_KIND) : "max"}]
set worst_count [expr {[info exists ::env(BREAKDOWN_PATHS)] ? $::env(BREAKDOWN_PATHS) : 20}]
if {$mode eq "func"} {
  set ::env(SIGNOFF_MODE) func
}
# An empty BREAKDOWN_SPEF estimates wires from placement (before routing)
set spef_files [expr {$::env(BREAKDOWN_SPEF) eq "" ? [dict create] : [dict create $corner $::env(BREAKDOWN_SPEF)]}]
::read_corner_design [list $corner] $::env(BREAKDOWN_ODB) $mode $spef_files
# Before the tree is built, BREAKDOWN_IDEAL_CLOCKS=1 times the clocks as ideal
set ideal [expr {[info exists ::env(BREAKDOWN_IDEAL_CLOCKS)] && $::env(BREAKDOWN_IDEAL_CLOCKS)}]
if {$ideal} {
  unset_propagated_clock [all_clocks]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::unit_of {pin_name} {
  set parts [split $pin_name /]
  if {[llength $parts] > 2} {
    return [lindex $parts 0]
  }
  return "(top)"
}

proc ::pin_xy {pin} {
  global block dbu
  set name [get_full_name $pin]
  set term [$block findBTerm $name]
  if {$term ne "NULL"} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq "NULL"} {
    return {0 0}
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set out [open $::env(BREAKDOWN_OUT) w]
set label [expr {$kind eq "max" ? "setup" : "hold"}]
set periods {}
foreach clock [all_clocks] {
  lappend periods "[get_name $clock] [format %.3f [get_property $clock period]]"
}
puts $out "timing breakdown: $label, mode $mode, corner $corner, periods (ns): [join $periods {, }]"
puts $out "database $::env(BREAKDOWN_ODB)[expr {$ideal ? ", ideal clocks" : ""}]"
puts $out "extraction [expr {$::env(BREAKDOWN_SPEF) eq "" ? "none: wires estimated from placement" : $::env(BREAKDOWN_SPEF)}]"

# Every missing endpoint, by its worst path
set misses [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
set by_clock [dict create]
set by_unit [dict create]
# Path ends are read here only: a later search frees them
set rows {}
set miss_count [llength $misses]
foreach path_end $misses {
  lappend rows [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
  set clock [get_property $path_end endpoint_clock]
  set clock_name [expr {$clock eq "" ? "(none)" : [get_name $clock]}]
  set slack [get_property $path_end slack]
  set unit [::unit_of [get_full_name [get_property $path_end endpoint]]]
  dict update by_clock $clock_name entry {
    if {![info exists entry]} {
      set entry [dict create count 0 wns 0.0 tns 0.0]
    }
    dict incr entry count
    dict set entry tns [expr {[dict get $entry tns] + $slack}]
    if {$slack < [dict get $entry wns]} {
      dict set entry wns $slack
    }
  }
  dict incr by_unit "$clock_name $unit"
}
puts $out ""
puts $out [format "missing endpoints: %d" $miss_count]
puts $out [format "%-10s %8s %10s %10s" clock endpoints WNS TNS]
dict for {clock_name entry} $by_clock {
  puts $out [format "%-10s %8d %10.3f %10.3f" $clock_name [dict get $entry count] [dict get $entry wns] [dict get $entry tns]]
}
puts $out ""
puts $out [format "%-10s %-16s %8s" clock unit endpoints]
foreach key [lsort [dict keys $by_unit]] {
  puts $out [format "%-10s %-16s %8d" [lindex $key 0] [lindex $key 1] [dict get $by_unit $key]]
}

# Worst slack of each clock's path group (its setup or hold checks, without
# recovery and removal), missing or not
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
set clock_names [lsort $clock_names]
puts $out ""
puts $out [format "%-10s %10s  %s" clock worst endpoint]
foreach clock $clock_names {
  set ends [find_timing_paths -path_delay $kind -path_group $clock -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    puts $out [format "%-10s %10s" $clock "no path"]
    continue
  }
  set path_end [lindex $ends 0]
  puts $out [format "%-10s %10.3f  %s" $clock [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
}

# The worst paths of each capture clock, one an endpoint
foreach clock $clock_names {
  set ends [find_timing_paths -path_delay $kind -path_group $clock -group_path_count $worst_count -endpoint_path_count 1]
  puts $out ""
  puts $out "worst $label paths captured by $clock: [llength $ends]"
  set index 0
  foreach path_end $ends {
    incr index
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_clock [get_property $path_end startpoint_clock]
    set start_clock_name [expr {$start_clock eq "" ? "(none)" : [get_name $start_clock]}]
    lassign [::pin_xy $start] x0 y0
    lassign [::pin_xy $end] x1 y1
    set points [get_property $path_end points]
    set stages {}
    set last_arrival ""
    set last_xy [list $x0 $y0]
    set wire_total 0.0
    foreach point $points {
      set pin [get_property $point pin]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set xy [::pin_xy $pin]
        set step [expr {$last_arrival eq "" ? 0.0 : $arrival - $last_arrival}]
        set distance [expr {abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
        set wire_total [expr {$wire_total + $distance}]
        lappend stages [format "%s %.3f %.0fum" $cell $step $distance]
        set last_xy $xy
      }
      set last_arrival $arrival
    }
    puts $out [format "%2d slack %7.3f  %d stages  %s (%s, %.0f %.0f) -> %s (%.0f %.0f)  manhattan %.0f um, along the path %.0f um" \
      $index [get_property $path_end slack] [llength $stages] [get_full_name $start] $start_clock_name $x0 $y0 \
      [get_full_name $end] $x1 $y1 [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $wire_total]
    puts $out "   [join $stages {, }]"
  }
}
# Every missing endpoint, worst first
puts $out ""
puts $out "missing endpoints, worst first: $miss_count"
foreach row [lsort -real -index 0 $rows] {
  puts $out [format "%8.3f  %s" {*}$row]
}
close $out
puts "timing breakdown: $miss_count missing endpoints, report $::env(BREAKDOWN_OUT)"
