# Hold misses of one database by clock branch, in one mode at one corner
#
#   HOLD_CLASS_ODB=<odb> HOLD_CLASS_MODE=func|shift HOLD_CLASS_CORNER=fast|slow \
#     [HOLD_CLASS_SPEF=<spef of that corner>] [HOLD_CLASS_SLACK=0.0] \
#     openroad -exit -no_init scripts/hold_classes.tcl
#
# Every endpoint whose hold slack lies under HOLD_CLASS_SLACK (ns) is listed
# with its start, the clock branch of each end, the launch and capture clock
# latencies and the data delay, and the endpoints are then summed by the pair
# of branches. A branch is named by the clock mux it hangs from (f, h, q, p),
# then "cap" for clk_f's capture branch, "g" behind a clock gate, and the
# number of delay cells (sg13g2_dlygate*) on its clock path. Without SPEF the
# wires are estimated as the tree stage estimates them. The session loads the
# one corner alone, as sign-off times hold.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/corner_session.tcl

set mode $::env(HOLD_CLASS_MODE)
# The functional mode holds scan_en low, as sign-off and the ECO's hold
# sessions do
if {$mode eq "func"} {
  set ::env(SIGNOFF_MODE) func
}
set corner $::env(HOLD_CLASS_CORNER)
set limit [expr {[info exists ::env(HOLD_CLASS_SLACK)] ? $::env(HOLD_CLASS_SLACK) : 0.0}]
set spef [expr {[info exists ::env(HOLD_CLASS_SPEF)] ? $::env(HOLD_CLASS_SPEF) : ""}]
if {$spef ne ""} {
  ::read_corner_design [list $corner] $::env(HOLD_CLASS_ODB) $mode [dict create $corner $spef]
} else {
  ::read_corner_design [list $corner] $::env(HOLD_CLASS_ODB) $mode
  ::estimate_clock_parasitics
}
set block [ord::get_db_block]

# Earliest rising clock arrival at a pin, in ns
proc arrival_ns {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  if {$path eq "NULL"} {
    error "no arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e9}]
}

# Branch of a clock path, from the cells it passes: its name, the delay of
# its delay cells, and the register clock pin it ends at (empty for a port)
proc branch_of {path} {
  set mux "?"
  set gated ""
  set capture ""
  set delays 0
  set pad_delay 0.0
  set clock_pin ""
  # A path lists its pins from the end back to the clock source
  foreach pin [lreverse [$path pins]] {
    set name [get_full_name $pin]
    # The clock path ends at the register's clock pin
    if {![catch {get_property $pin is_register_clock} is_clock] && $is_clock} {
      set clock_pin $pin
      break
    }
    if {[regexp {u_clock/u_mux_(\w)/u_cell/X$} $name -> letter]} {
      set mux $letter
    }
    if {[regexp {clk_f_capture} $name]} {
      set capture "cap"
    }
    # Clock gate outputs are known by their pin, since the gates' instance
    # names carry escaped brackets
    if {[regexp {/GCLK$} $name]} {
      set gated "g"
    }
    if {[regexp {/(X|Y|Q)$} $name]} {
      set inst [$::block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst ne "NULL"} {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_dlygate* $master]} {
          incr delays
          set input [get_pins [$inst getName]/A]
          set pad_delay [expr {$pad_delay + [arrival_ns $pin] - [arrival_ns $input]}]
        }
      }
    }
  }
  return [list [string trimright "$mux/$capture$gated/$delays" /] $pad_delay $clock_pin]
}

set ends [find_timing_paths -path_delay min -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1]
set sums [dict create]
puts [format "%-60s %-50s %-10s %-10s %8s %8s %8s %8s %8s %8s" endpoint start launch capture "l.lat" "c.lat" \
  "l.pads" "c.pads" data slack]
foreach path_end $ends {
  set end_pin [get_full_name [$path_end pin]]
  # The data path starts at the launching register's clock pin, or at an
  # input port
  lassign [branch_of [$path_end path]] launch launch_pads launch_clock_pin
  if {$launch_clock_pin ne ""} {
    set start_pin [get_full_name $launch_clock_pin]
    set launch_latency [arrival_ns $launch_clock_pin]
  } else {
    set start_pin [get_full_name [lindex [[$path_end path] pins] end]]
    set launch_latency 0.0
  }
  set capture_path [$path_end target_clk_path]
  lassign [expr {$capture_path eq "NULL" ? {port 0.0 {}} : [branch_of $capture_path]}] capture capture_pads
  set capture_latency [expr {[$path_end target_clk_delay] * 1e9}]
  set arrival [expr {[$path_end data_arrival_time] * 1e9}]
  set slack [expr {[$path_end slack] * 1e9}]
  set data [expr {$arrival - $launch_latency}]
  puts [format "%-60s %-50s %-10s %-10s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $end_pin $start_pin $launch $capture \
    $launch_latency $capture_latency $launch_pads $capture_pads $data $slack]
  set key "$launch -> $capture"
  if {![dict exists $sums $key]} {
    dict set sums $key [list 0 0.0 0.0 1e9]
  }
  lassign [dict get $sums $key] count skew delay worst
  dict set sums $key [list [expr {$count + 1}] [expr {$skew + $capture_latency - $launch_latency}] \
    [expr {$delay + $data}] [expr {min($worst, $slack)}]]
}

puts ""
puts "hold_classes: $mode mode, corner $corner, [llength $ends] endpoints under $limit ns"
puts [format "%-30s %6s %10s %10s %10s" "launch -> capture" count "mean skew" "mean data" worst]
foreach key [lsort [dict keys $sums]] {
  lassign [dict get $sums $key] count skew delay worst
  puts [format "%-30s %6d %10.3f %10.3f %10.3f" $key $count [expr {$skew / $count}] [expr {$delay / $count}] $worst]
}
