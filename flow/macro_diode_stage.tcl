# Antenna diodes beside the SRAMs' pins, on the tree stage's database
#
#   DIODE_INPUT=<odb> DIODE_OUTPUT=<odb> openroad -exit -no_init flow/macro_diode_stage.tcl
#
# Runs after the tree is built and before hold repair, so that the hold
# sessions, global routing and its repairs see the diodes' load. Each ECO
# session places the diodes that its own edits leave missing
# (flow/macro_diodes.tcl). The stage fails if a pin is still left without a
# diode of its own within reach after three rounds of legalization.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/macro_diodes.tcl
read_db $::env(DIODE_INPUT)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set added [::macro_diodes]
set put [dict create]
foreach diode $added {
  dict set put [$diode getName] [$diode getLocation]
}
detailed_placement
check_placement -verbose
set moved 0.0
set moved_max 0.0
foreach diode $added {
  lassign [dict get $put [$diode getName]] x0 y0
  lassign [$diode getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set moved [expr {$moved + $distance}]
  set moved_max [expr {max($moved_max, $distance)}]
}
if {[llength $added]} {
  puts [format "macro_diode_stage: legalization moved the diodes %.2f um on average, %.2f um at most" \
    [expr {$moved / [llength $added]}] $moved_max]
}
# A pin that legalization left without a diode of its own within reach gets
# one more, legalized with every other cell held
set late [::macro_diodes_complete]
puts "macro_diode_stage: [llength $added] diodes, [llength $late] more after legalization"
write_db $::env(DIODE_OUTPUT)
