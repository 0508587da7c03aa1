# Clock pins of every clk_f, clk_h and clk_q register with its arrival, sourced after scripts/write_sdf.tcl

set pin_table $::env(CLOCK_PINS_OUTPUT)

# The SDF carries delays without the constraints' derating
unset_timing_derate
sta::find_timing 0

# Arrivals count from the clk_f port's load pin, which the bench also watches
set port_net [[[ord::get_db_block] findBTerm clk_f] getNet]
# An antenna diode that routing put on the port net is no load
set port_loads {}
foreach pin [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"] {
  if {![string match sg13g2_antenna* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend port_loads $pin
  }
}
if {[llength $port_loads] != 1} {
  puts "ERROR: clk_f port drives [llength $port_loads] pins, expected one"
  exit 1
}
set reference_pin [lindex $port_loads 0]

# The database escapes brackets and slashes in instance names, and the
# netlist writes them plain
proc netlist_name {instance} {
  regsub -all {\\(.)} [$instance getName] {\1} name
  return $name
}

proc rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [list [expr {[$path arrival] * 1e9}] [$path tag]]
}

lassign [rise_arrival $reference_pin] reference_arrival

# Registers behind a clock inverter rise on the falling edge of their clock
# and count from it. The root dividers hang ahead of the clk_f tree. The
# replica dividers, the phase registers and the phase_sync capture are named
# by their RTL registers, whose outputs the bench also watches.
set replica_roles [dict create phase_sync_sampled sampler replica_run replica_run replica_h replica_h \
  capture_phase replica_h replica_q replica_q clk_h_phase phase_h bm_phase phase_h clk_q_phase phase_q \
  stg_phase phase_q dfl_phase phase_q]
set channel [open $pin_table w]
set reference_cell [sta::sta_to_db_inst [get_cells -of_objects $reference_pin]]
puts $channel "reference - rise 0.0000 [netlist_name $reference_cell] [get_property $reference_pin lib_pin_name] -"
set counts [dict create]
foreach domain {clk_f clk_h clk_q} {
  set period [get_property [get_clocks $domain] period]
  foreach pin [all_registers -clock $domain -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [netlist_name [sta::sta_to_db_inst $cell]]
    lassign [rise_arrival $pin] arrival tag
    set sense rise
    if {[regexp {\S+ (\S+) v } $tag]} {
      set sense fall
      set arrival [expr {$arrival - $period / 2.0}]
    }
    set role leaf
    set output -
    if {[string match u_clock/u_divider_* $name]} {
      set role root
    } elseif {$domain eq "clk_f" && [regexp {^u_clock/([a-z_]+?)(_reg)?(\$|\[|$)} $name -> register]
              && [dict exists $replica_roles $register]} {
      set role [dict get $replica_roles $register]
      set output [get_property [lindex [get_pins -of_objects $cell -filter "direction == output"] 0] lib_pin_name]
    }
    set pin_name [get_property $pin lib_pin_name]
    puts $channel [format "%s %s %s %.4f %s %s %s" $domain $role $sense [expr {$arrival - $reference_arrival}] \
      $name $pin_name $output]
    dict incr counts "$domain $role"
  }
}
close $channel

# Clock gates, which the bench holds open so that every register takes every edge
set gate_table [open $::env(CLOCK_GATES_OUTPUT) w]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    regsub -all {\\(.)} [$inst getName] {\1} name
    puts $gate_table $name
    incr gates
  }
}
close $gate_table
puts "clock pins: clock gates $gates"

dict for {key count} $counts {
  puts "clock pins: $key $count"
}

# Launch and capture registers of every crossing between the three clocks
# Paths into a scan input are shift paths, whose lockup latches join the
# trees, not crossings, as in the clock skew report.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set channel [open $::env(CLOCK_PAIRS_OUTPUT) w]
set pairs [dict create]
foreach launch {clk_f clk_h clk_q} {
  foreach capture {clk_f clk_h clk_q} {
    if {$launch eq $capture} {
      continue
    }
    set endpoint_paths [dict create]
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                        -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      set path [$path_end path]
      dict lappend endpoint_paths [get_full_name [$path pin]] [[$path start_path] pin]
    }

    # An endpoint whose search stopped at its path limit may have more start
    # registers, so each one in its fan-in is timed to it alone
    set launch_registers [dict create]
    foreach cell [all_registers -clock $launch -cells] {
      dict set launch_registers [get_full_name $cell] 1
    }
    dict for {end_name starts} $endpoint_paths {
      if {[llength $starts] < 1000 || [regexp {/(SCD|SCE)$} $end_name]} {
        continue
      }
      set end_pin [get_pins $end_name]
      foreach start_pin [get_fanin -to $end_pin -startpoints_only -flat] {
        if {[dict exists $launch_registers [get_full_name [get_cells -of_objects $start_pin]]]
            && [llength [find_timing_paths -from $start_pin -to $end_pin -path_delay max]]} {
          dict lappend endpoint_paths $end_name $start_pin
        }
      }
    }

    dict for {end_name starts} $endpoint_paths {
      if {[regexp {/(SCD|SCE)$} $end_name]
          || [catch {get_full_name [set end_cell [get_cells -of_objects [get_pins $end_name]]]} end_register]
          || ![dict exists $registers $end_register]} {
        continue
      }
      foreach start_pin $starts {
        if {[catch {get_full_name [set start_cell [get_cells -of_objects $start_pin]]} start_register]
            || ![dict exists $registers $start_register]} {
          continue
        }
        set pair "[netlist_name [sta::sta_to_db_inst $start_cell]] [netlist_name [sta::sta_to_db_inst $end_cell]]"
        if {![dict exists $pairs $pair]} {
          dict set pairs $pair 1
          puts $channel $pair
        }
      }
    }
  }
}
close $channel
puts "clock crossing pairs: [dict size $pairs]"
