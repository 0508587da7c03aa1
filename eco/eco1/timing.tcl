# Functional ECO 1, step 5: setup and hold on the paths that the patch changed
#
# One session a mode and corner, as sign-off times them, against sign-off's
# extraction of the step 4 database (ECO1_SPEF). The changed paths are those
# through the driver's output (now on the new net), through the new cell and
# through every load of the reset tap, whose net gained a load and a wire.
# With no miss among them the step changes nothing and copies its input; a
# miss stops it, with the mode, corner and endpoint, since this patch has no
# repair of its own yet. ECO1_MODE window reports how far ahead of a pclk
# edge presetn must fall for the edge to see it at the commit's loads (below).
# ECO1_MODE (func, shift or window), ECO1_CORNER, ECO1_INPUT, ECO1_OUTPUT,
# ECO1_PLAN, ECO1_SPEF, and ECO1_WORK for the window's constraints.

set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize $eco_dir/../../flow]
source $flow_dir/corner_session.tcl
source $::env(ECO1_PLAN)
set mode $::env(ECO1_MODE)
set corner $::env(ECO1_CORNER)
if {$mode ni {func shift window}} {
  error "eco1 timing: unknown mode '$mode'"
}
# Functional sessions take sign-off's functional constraints, scan_en held low
if {$mode ne "shift"} {
  set ::env(SIGNOFF_MODE) func
}
if {$mode eq "window"} {
  # The functional constraints without presetn's two exceptions, so that
  # presetn is timed against pclk
  set sdc $::env(ECO1_WORK)/window_$corner.sdc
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
    error "eco1 timing: found $dropped exceptions from presetn in the functional constraints, not 2"
  }
  ::read_corner_design [list $corner] $::env(ECO1_INPUT) func [dict create $corner $::env(ECO1_SPEF)] $sdc
} else {
  ::read_corner_design [list $corner] $::env(ECO1_INPUT) $mode [dict create $corner $::env(ECO1_SPEF)]
}
set block [ord::get_db_block]

# presetn is asynchronous. Its fall reaches the commit's loads through the
# synchronizer's clear, the bypass multiplexer and the reset tree, so a pclk
# edge that comes too soon after it may still start a commit at some of them.
# Timed as a pclk input with the clear arcs on, the window is the period less
# the slack at each load that the new cell's B input reaches: an edge sees the
# fall at every load when presetn leads it by the largest, and at none when it
# leads by less than the smallest. Reported, not judged.
if {$mode eq "window"} {
  sta::set_preset_clr_arcs_enabled 1
  set_input_delay 0.0 -clock [get_clocks pclk] [get_ports presetn]
  set period [get_property [get_clocks pclk] period]
  set leads {}
  foreach path_end [find_timing_paths -from [get_ports presetn] -through [get_pins $eco1_new_inst/B] \
      -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    lappend leads [expr {$period - [$path_end slack] * 1e9}]
  }
  if {![llength $leads]} {
    error "eco1 timing: no path from presetn through $eco1_new_inst/B"
  }
  set leads [lsort -real $leads]
  puts [format "eco1 timing: window %s presetn: %d commit loads; a pclk edge sees presetn's fall at every one when it falls at least %.3f ns ahead, and at none when less than %.3f ns" \
    $corner [llength $leads] [lindex $leads end] [lindex $leads 0]]
  # And how soon after presetn's fall the port's outputs are cleared
  foreach port {apb_pready apb_pslverr apb_prdata* irq} {
    set arrival 0.0
    foreach path_end [find_timing_paths -from [get_ports presetn] -to [get_ports $port] -path_delay max \
        -group_path_count 1] {
      set arrival [expr {max($arrival, [$path_end data_arrival_time] * 1e9)}]
    }
    if {$arrival == 0.0} {
      error "eco1 timing: no path from presetn to $port"
    }
    puts [format "eco1 timing: window %s presetn to %s: %.3f ns" $corner $port $arrival]
  }
  exit 0
}

set through [list [get_pins $eco1_driver/$eco1_driver_pin] [get_pins $eco1_new_inst/X]]
foreach pin [get_pins -of_objects [get_nets $eco1_reset_tap] -filter "direction == input"] {
  lappend through $pin
}

proc ::worst_through {pins kind} {
  set worst ""
  set endpoint ""
  foreach pin $pins {
    foreach path_end [find_timing_paths -through $pin -path_delay $kind -group_path_count 1] {
      set slack [expr {[$path_end slack] * 1e9}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [$path_end pin]]
      }
    }
  }
  return [list $worst $endpoint]
}

set misses 0
foreach kind {max min} label {setup hold} {
  lassign [::worst_through $through $kind] worst endpoint
  if {$worst eq ""} {
    puts "eco1 timing: $mode $corner $label: no timed path through the changed pins"
    continue
  }
  puts [format "eco1 timing: %s %s %s: worst slack %.3f ns through the changed pins, at %s" \
    $mode $corner $label $worst $endpoint]
  if {$worst < 0.0} {
    incr misses
  }
}

if {$misses == 0} {
  puts "eco1 timing: $mode $corner: no miss on the changed paths, nothing repaired"
  file copy -force $::env(ECO1_INPUT) $::env(ECO1_OUTPUT)
  exit 0
}
error "eco1 timing: $misses misses on the changed paths in $mode at $corner"
