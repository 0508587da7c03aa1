# Clock pins of every clk_f, clk_h and clk_q register with its arrival, sourced after scripts/write_sdf.tcl

set pin_table $::env(CLOCK_PINS_OUTPUT)

# The SDF carries delays without the constraints' derating
unset_timing_derate
sta::find_timing 0

# Arrivals count from the clk_f port's load pin, which the bench also watches
set port_net [[[ord::get_db_block] findBTerm clk_f] getNet]
set port_loads [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"]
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

dict for {key count} $counts {
  puts "clock pins: $key $count"
}

# Launch and capture registers of every crossing between the three clocks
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
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                        -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      set path [$path_end path]
      if {[catch {get_cells -of_objects [[$path start_path] pin]} start_cell]
          || [catch {get_cells -of_objects [$path pin]} end_cell]
          || ![dict exists $registers [get_full_name $start_cell]]
          || ![dict exists $registers [get_full_name $end_cell]]} {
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
close $channel
puts "clock crossing pairs: [dict size $pairs]"

# Pins of the clock networks, traced back from every register clock pin
# through the tree cells and clock muxes. A register that drives a clock
# net is a root divider, whose own clock pin is traced already.
proc pin_name {pin} {
  return "[netlist_name [sta::sta_to_db_inst [get_cells -of_objects $pin]]]/[get_property $pin lib_pin_name]"
}

set network [dict create]
set queue [all_registers -clock_pins]
for {set index 0} {$index < [llength $queue]} {incr index} {
  set pin [lindex $queue $index]
  set name [pin_name $pin]
  if {[dict exists $network $name]} {
    continue
  }
  dict set network $name 1
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    dict set network [pin_name $driver] 1
    if {![dict exists $registers [get_full_name $cell]]} {
      lappend queue {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
  }
}
set channel [open $::env(CLOCK_NETWORK_OUTPUT) w]
puts $channel [join [dict keys $network] \n]
close $channel
puts "clock network pins: [dict size $network]"
