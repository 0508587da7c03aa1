# How far ahead of a pclk edge presetn must fall for the edge to see it at
# the loads that start a commit, and how soon after its fall the APB outputs
# clear (Judith-BSF interface, APB port in reset)
#
# One corner a session, in the functional mode against a given extraction.
# presetn is asynchronous: its fall reaches the commit's loads through the
# pclk reset synchronizer's clear, the bypass multiplexer and the reset tree.
# Timed as a pclk input with the clear arcs on, the lead at a load is the
# period less its slack: an edge sees the fall at every load when presetn
# leads it by the largest lead. The loads are the snapshot gates' enables and
# the request and reload registers' data inputs in u_regs. The session reads
# the functional constraints without presetn's two exceptions.
#
# Environment: WINDOW_ODB, WINDOW_SPEF, WINDOW_CORNER (slow or fast),
# WINDOW_WORK (folder for the constraints), and the interface's figures for
# the corner: WINDOW_LEAD_MAX (ns), and for the slow corner WINDOW_CLEAR_MAX,
# a list of port pattern and ns pairs. A lead or clear time beyond its figure,
# no path to a load or port, or a missing input fails.

set script_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize $script_dir/../flow]
source $flow_dir/corner_session.tcl

foreach name {WINDOW_ODB WINDOW_SPEF WINDOW_CORNER WINDOW_WORK WINDOW_LEAD_MAX} {
  if {![info exists ::env($name)]} {
    error "presetn window: $name is not set"
  }
}
set corner $::env(WINDOW_CORNER)
set ::env(SIGNOFF_MODE) func
file mkdir $::env(WINDOW_WORK)
set sdc $::env(WINDOW_WORK)/window_$corner.sdc
set in [open $flow_dir/judith_bsf.sdc]
set out [open $sdc w]
set dropped 0
while {[gets $in line] >= 0} {
  if {[regexp {^set_(max_delay|false_path) .*-from \[get_ports presetn\]$} $line]} {
    incr dropped
    continue
  }
  puts $out $line
}
close $in
close $out
if {$dropped != 2} {
  error "presetn window: found $dropped exceptions from presetn in the functional constraints, not 2"
}
::read_corner_design [list $corner] $::env(WINDOW_ODB) func [dict create $corner $::env(WINDOW_SPEF)] $sdc

sta::set_preset_clr_arcs_enabled 1
set_input_delay 0.0 -clock [get_clocks pclk] [get_ports presetn]
set period [get_property [get_clocks pclk] period]

# Instance names hold brackets, so they are matched by regular expression
set loads {}
set gates 0
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if {[regexp {^u_regs/g_snapshot_[hq]_gate\[[0-9]+\]\.u_gate/u_cell$} $name]} {
    set pin_name GATE
    incr gates
  } elseif {[regexp {^u_regs/(request|reload)(\$|_reg|$)} $name]} {
    set pin_name D
  } else {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $pin_name} {
      lappend loads $pin
    }
  }
}
if {$gates == 0 || [llength $loads] <= $gates} {
  error "presetn window: commit loads not found ($gates snapshot gates, [llength $loads] loads)"
}

set leads {}
foreach path_end [find_timing_paths -from [get_ports presetn] -to $loads -path_delay max \
    -group_path_count 10000 -endpoint_path_count 1] {
  lappend leads [expr {$period - [$path_end slack] * 1e9}]
}
if {[llength $leads] != [llength $loads]} {
  error "presetn window: paths from presetn reach [llength $leads] of [llength $loads] commit loads"
}
set leads [lsort -real $leads]
set status 0
set lead_max $::env(WINDOW_LEAD_MAX)
set verdict [expr {[lindex $leads end] <= $lead_max ? "within" : "beyond"}]
puts [format "presetn window: %s: %d commit loads; a pclk edge sees presetn's fall at every one when it falls at least %.3f ns ahead (interface: %.1f ns, %s), and at none when less than %.3f ns" \
  $corner [llength $leads] [lindex $leads end] $lead_max $verdict [lindex $leads 0]]
if {$verdict ne "within"} {
  set status 1
}

# How soon after presetn's fall the port's outputs clear
if {[info exists ::env(WINDOW_CLEAR_MAX)]} {
  foreach {port limit} $::env(WINDOW_CLEAR_MAX) {
    set arrival 0.0
    foreach path_end [find_timing_paths -from [get_ports presetn] -to [get_ports $port] -path_delay max \
        -group_path_count 1] {
      set arrival [expr {max($arrival, [$path_end data_arrival_time] * 1e9)}]
    }
    if {$arrival == 0.0} {
      error "presetn window: no path from presetn to $port"
    }
    set verdict [expr {$arrival <= $limit ? "within" : "beyond"}]
    puts [format "presetn window: %s: presetn to %s: %.3f ns (interface: %.1f ns, %s)" $corner $port $arrival $limit $verdict]
    if {$verdict ne "within"} {
      set status 1
    }
  }
}
puts "presetn window: $corner: [expr {$status ? {FAIL} : {PASS}}]"
exit $status
