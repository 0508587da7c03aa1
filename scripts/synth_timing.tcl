# Setup slack of a synthesized netlist by unit, at one corner, before placement
#
#   SYNTH_ODB=<1_synth.odb> SYNTH_SDC=<sdc> [SYNTH_CORNER=slow] \
#     openroad -exit -no_init scripts/synth_timing.tcl
#
# Clocks are ideal and nets have no wires, so the figures are the logic's own
# delay against the constraints: what synthesis can be judged by. Prints the
# worst slack and the number of failing endpoints of each unit (the first
# part of the endpoint's hierarchical name), and
# fails on a netlist it cannot read or a report line it cannot parse.

source [file join [file dirname [info script]] corner_design.tcl]

set netlist $::env(SYNTH_ODB)
set sdc $::env(SYNTH_SDC)
set corner [setting SYNTH_CORNER slow]
foreach file [list $netlist $sdc] {
  if {![file exists $file]} {
    puts stderr "synth_timing: no file $file"
    exit 1
  }
}
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db $netlist

# Scan enable held low, as in sign-off's functional mode
set ::env(SIGNOFF_MODE) func
read_sdc $sdc

# Every endpoint with its worst path, worst first
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end
set text [sta::redirect_string_end]

# Reset recovery is left out: the reset nets are not buffered before
# placement, and their fanout alone gives the asynchronous group its delay
set group ""
set skipped 0
set worst [dict create]
set failing [dict create]
set count 0
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {[regexp {^max_delay/setup group (.*)$} $line -> group]} {
    continue
  }
  if {$line eq "" || [string match "Endpoint*" $line] || [string match "Required*" $line] || [string match -* $line]} {
    continue
  }
  if {$group eq "asynchronous"} {
    incr skipped
    continue
  }
  if {![regexp {^(\S+)\s+\([^)]*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> pin required arrival slack]} {
    puts stderr "synth_timing: unparsed line: $line"
    exit 1
  }
  incr count
  set unit "(top level)"
  regexp {^(u_[A-Za-z_]+[0-9]*)/} $pin -> unit
  # The four groups are one row
  regsub {^u_group[0-9]+$} $unit {u_group*} unit
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
  if {$slack < 0} {
    dict incr failing $unit
  }
}
if {$count == 0} {
  puts stderr "synth_timing: no endpoint in the report"
  exit 1
}
puts "synth_timing: $netlist at $corner, ideal clocks, no wires; $count endpoints, $skipped reset recovery endpoints left out"
puts [format "%-16s %12s %10s" unit "worst (ns)" failing]
foreach unit [lsort [dict keys $worst]] {
  set fails [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
  puts [format "%-16s %12.3f %10d" $unit [dict get $worst $unit] $fails]
}
