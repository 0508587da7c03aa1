# Mean, least and greatest clk_f arrival of each clock branch (the leaves and the packer capture) and of
# the whole domain, and the arrival at each clk_f branch root's input, at the slow corner
#
#   TAG=NAME DB=DATABASE.odb SPEF=slow.spef openroad -exit -no_init scripts/clock_branch_means.tcl
#
# Arrivals and branches are those of scripts/clock_arrivals.tcl, as the skew report takes them; one line a branch:
#   BRANCH TAG BRANCH n=SINKS mean=NS min=NS max=NS
#   ROOT TAG PIN CELL NS

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/corner_design.tcl
foreach library [corner_libraries slow] {
  read_liberty $library
}
read_db $::env(DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $root/flow/judith_bsf.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

source $root/scripts/clock_arrivals.tcl

set arrivals [dict create]
foreach pin [all_registers -clock clk_f -clock_pins] {
  if {[string match u_clock/u_divider_* [get_full_name [get_cells -of_objects $pin]]]} {
    continue
  }
  set arrival [latency $pin]
  dict lappend arrivals [branch_of $pin] $arrival
  dict lappend arrivals all $arrival
}
foreach branch {clk_f_leaf clk_f_capture all} {
  if {![dict exists $arrivals $branch]} {
    error "no clk_f register below $branch"
  }
  set list [lsort -real [dict get $arrivals $branch]]
  puts [format "BRANCH %s %-14s n=%4d mean=%.4f min=%.3f max=%.3f" $::env(TAG) $branch [llength $list] \
    [expr {[tcl::mathop::+ {*}$list] / [llength $list]}] [lindex $list 0] [lindex $list end]]
}
foreach inst [get_cells -hierarchical *clk_f_*_root*] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    puts [format "ROOT %s %s %s %.4f" $::env(TAG) [get_full_name $pin] [get_property $inst ref_name] [expr {[$path arrival] * 1e9}]]
  }
}
