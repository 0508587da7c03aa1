# Functional ECO 1, step 5: setup and hold on the paths that the patch changed
#
# One session a mode and corner, as sign-off times them, against sign-off's
# extraction of the step 4 database (ECO1_SPEF). The changed paths are those
# through the driver's output (now on the new net), through the new cell and
# through every load of the reset tap, whose net gained a load and a wire.
# With no miss among them the step changes nothing and copies its input; a
# miss stops it, with the mode, corner and endpoint, since this patch has no
# repair of its own yet. ECO1_MODE, ECO1_CORNER, ECO1_INPUT, ECO1_OUTPUT,
# ECO1_PLAN.

set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize $eco_dir/../../flow]
source $flow_dir/corner_session.tcl
source $::env(ECO1_PLAN)
set mode $::env(ECO1_MODE)
set corner $::env(ECO1_CORNER)
if {$mode eq "func"} {
  set ::env(SIGNOFF_MODE) func
}
::read_corner_design [list $corner] $::env(ECO1_INPUT) $mode [dict create $corner $::env(ECO1_SPEF)]
set block [ord::get_db_block]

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
