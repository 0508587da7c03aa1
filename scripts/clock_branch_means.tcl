# Mean, least and greatest clk_f arrival of each clock branch (the leaves and the packer capture) and of
# the whole domain, and the arrival at each clk_f branch root's input, at the slow corner
#
#   TAG=NAME DB=DATABASE.odb SPEF=slow.spef openroad -exit -no_init scripts/clock_branch_means.tcl
#
# Arrivals and branches are taken as scripts/clock_skew_report.tcl takes them; one line a branch:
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

proc latency {pin} {
  sta::find_timing 0
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set arrival [expr {[$path arrival] * 1e9}]
  if {[regexp {\S+ (\S+) v } [$path tag] -> clock]} {
    set arrival [expr {$arrival - [get_property [get_clocks $clock] period] / 2.0}]
  }
  return $arrival
}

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
