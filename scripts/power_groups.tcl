# Power of a final database by group and by unit at the typical corner
#
#   [POWER_ODB=6_final.odb] [POWER_SIGNOFF=build/signoff/judith_bsf]
#     [POWER_VCD=idle.vcd POWER_SCOPE=tb/dut] [POWER_OUT=build/power] [POWER_TITLE=text]
#     openroad -no_splash -no_init -threads 4 -exit scripts/power_groups.tcl
#
# Parasitics, port loads, the SRAM Liberty and, without a VCD, the activity come from sign-off's folder.
# POWER_SRAM_LIB replaces the SRAM Liberty.

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb_file [env_or POWER_ODB build/flow/results/ihp-sg13g2/judith_bsf/eco/6_final.odb]
set signoff_dir [env_or POWER_SIGNOFF build/signoff/judith_bsf]
set vcd_file [env_or POWER_VCD ""]
set vcd_scope [env_or POWER_SCOPE ""]
set out_dir [env_or POWER_OUT build/power]
set title [env_or POWER_TITLE "power by group"]
file mkdir $out_dir

# Typical corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Sign-off's copy of the kit's SRAM Liberty gives the read data arcs as combinational. With the kit's
# own file the SRAM outputs get no switching power and the total reads 0.26 mW lower on the workload.
read_liberty [env_or POWER_SRAM_LIB $signoff_dir/power/macro0.lib]
read_db $odb_file
set block [ord::get_db_block]

# The tree builder escapes the slashes of the names it makes under a kept module, and the parasitics
# use the plain form
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

set spef $signoff_dir/parasitics/typ_1p20V_25C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Port loads and drivers as sign-off sets them
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_dir/power/ports.sdc

# Activity
if {$vcd_file ne ""} {
  # The VCD reader wants a clock, at the bench's clk_f period (design.json's first clock). Every pin it
  # annotates keeps its own activity.
  package require json
  set design_file [open [file join [file dirname [info script]] .. design.json]]
  set design [json::json2dict [read $design_file]]
  close $design_file
  create_clock -name clk_f -period [dict get [lindex [dict get $design clocks] 0] period_ns] [get_ports clk_f]
  create_clock -name pclk -period 20.0 [get_ports pclk]
  read_vcd -scope $vcd_scope $vcd_file
  report_activity_annotation
} else {
  namespace eval ::so {}
  source $signoff_dir/activity/activity.tcl
}
report_power -digits 4

# Clock network
# Every cell reached from the clock ports through cell inputs, up to the clock pins of the flops, latches
# and SRAMs. scan_clk reaches all four clock muxes, so the divided trees are included without walking
# the dividers' next-state logic.
proc is_sequential {master_name} {
  return [regexp {^RM_IHPSG13|^sg13g2_(s?df|dl[lh])} $master_name]
}

set clock_cells [dict create]
set pending {}
foreach port {clk_f pclk scan_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set visited [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_sequential [[$inst getMaster] getName]] || [dict exists $clock_cells [$inst getName]]} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend pending [$output getNet]
      }
    }
  }
}

# Power of every cell as annotated
proc group_of {name master} {
  if {[string match RM_IHPSG13* $master]} {
    return sram
  }
  if {[dict exists $::clock_cells $name]} {
    return clock
  }
  if {[is_sequential $master]} {
    return register
  }
  if {[regexp {(^|/)hold[0-9]+$} $name]} {
    return hold
  }
  return logic
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z0-9]+)/} $name match unit]} {
    return $unit
  }
  return top
}

set scene [sta::cmd_scene]
set instances [open $out_dir/instances.tsv w]
puts $instances "instance\tcell\tgroup\tunit\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set registers {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set master [get_property $inst ref_name]
  set group [group_of $name $master]
  set power [sta::instance_power $inst $scene]
  set unit [unit_of $name]
  dict set cell_group $name $group
  dict set cell_unit $name $unit
  dict set cell_power $name $power
  if {$group eq "register"} {
    lappend registers $inst
  }
  puts $instances [join [list $name $master $group $unit {*}$power] \t]
}
close $instances

# Clock-pin share of the flops
# Internal power again with every pin but the clock at zero activity and its annotated duty, so the
# state-dependent clock-pin tables keep their weights. What remains is the clock pin's own internal
# power, which goes to the clock network. Every duty is read before any is set, since each change makes
# the next read propagate the whole design's activity again.
set quiet {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] in {CLK GATE_N}} {
      continue
    }
    lappend quiet $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $quiet {
  sta::set_power_pin_activity $pin 0 $duty
}
foreach inst $registers {
  set name [string map {\\ {}} [get_full_name $inst]]
  dict set clock_pin $name [lindex [sta::instance_power $inst $scene] 0]
}

# The kit's CLK pin has tables for states of D, Q, SCD, SCE and RESET_B and one without a condition,
# with nearly equal energies. OpenSTA weights each state table by its probability and adds the
# unconditioned one at full weight, so a flop whose D equals Q is charged twice the clock energy. With D
# held at 1 and Q at 0 no state table applies, which gives the clock pin's energy counted once.
foreach {pin -} $quiet {
  set value [dict get {D 1 Q 0 SCD 0 SCE 0 RESET_B 1} [get_property $pin lib_pin_name]]
  sta::set_power_pin_activity $pin 0 $value
}
set clock_pin_once 0.0
foreach inst $registers {
  set clock_pin_once [expr {$clock_pin_once + [lindex [sta::instance_power $inst $scene] 0]}]
}

# Totals by group and unit
set groups {clock clock_pin register logic hold sram}
set units {top u_clock u_regs u_config u_estimator u_bitmap u_buffer u_group0 u_group1 u_group2 u_group3
           u_skew u_packer}
foreach group $groups {
  foreach part {internal switching leakage total} {
    set sum($group,$part) 0.0
  }
  foreach unit $units {
    set by_unit($group,$unit) 0.0
  }
}
set grand {0.0 0.0 0.0 0.0}
dict for {name power} $cell_power {
  lassign $power internal switching leakage total
  set group [dict get $cell_group $name]
  set unit [dict get $cell_unit $name]
  if {$unit ni $units} {
    lappend units $unit
    foreach g $groups {
      set by_unit($g,$unit) 0.0
    }
  }
  set grand [list [expr {[lindex $grand 0] + $internal}] [expr {[lindex $grand 1] + $switching}] \
                  [expr {[lindex $grand 2] + $leakage}] [expr {[lindex $grand 3] + $total}]]
  if {$group eq "register"} {
    set pin_part [dict get $clock_pin $name]
    set internal [expr {$internal - $pin_part}]
    set total [expr {$total - $pin_part}]
    set sum(clock_pin,internal) [expr {$sum(clock_pin,internal) + $pin_part}]
    set sum(clock_pin,total) [expr {$sum(clock_pin,total) + $pin_part}]
    set by_unit(clock_pin,$unit) [expr {$by_unit(clock_pin,$unit) + $pin_part}]
  }
  set sum($group,internal) [expr {$sum($group,internal) + $internal}]
  set sum($group,switching) [expr {$sum($group,switching) + $switching}]
  set sum($group,leakage) [expr {$sum($group,leakage) + $leakage}]
  set sum($group,total) [expr {$sum($group,total) + $total}]
  set by_unit($group,$unit) [expr {$by_unit($group,$unit) + $total}]
}

# Tables in mW
set labels {
  clock     "clock tree, muxes, pads"
  clock_pin "flop clock pins"
  register  "registers, rest"
  logic     "combinational logic"
  hold      "hold buffers"
  sram      "SRAMs"
}
set counts [dict create]
dict for {name group} $cell_group {
  dict incr counts $group
}
dict set counts clock_pin [dict get $counts register]

set table [open $out_dir/groups.tsv w]
puts $title
puts [format "%-26s %7s %10s %10s %10s %10s %7s" group cells internal switching leakage total share]
puts $table "group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set grand_total [expr {[lindex $grand 3] * 1e3}]
foreach group $groups {
  set row [list [expr {$sum($group,internal) * 1e3}] [expr {$sum($group,switching) * 1e3}] \
                [expr {$sum($group,leakage) * 1e3}] [expr {$sum($group,total) * 1e3}]]
  puts [format "%-26s %7d %10.3f %10.3f %10.4f %10.3f %6.1f%%" [dict get $labels $group] \
          [dict get $counts $group] {*}$row [expr {100.0 * [lindex $row 3] / $grand_total}]]
  puts $table [join [list $group [dict get $counts $group] {*}$row] \t]
}
set clock_network [expr {($sum(clock,total) + $sum(clock_pin,total)) * 1e3}]
puts [format "%-26s %7s %10.3f %10.3f %10.4f %10.3f" total "" [expr {[lindex $grand 0] * 1e3}] \
        [expr {[lindex $grand 1] * 1e3}] [expr {[lindex $grand 2] * 1e3}] $grand_total]
puts [format "clock network with the flop clock pins: %.3f mW (%.1f%%)" $clock_network \
        [expr {100.0 * $clock_network / $grand_total}]]
puts [format "flop clock pins with the clock energy counted once: %.3f mW" [expr {$clock_pin_once * 1e3}]]
close $table

puts ""
puts [format "%-12s %9s %9s %9s %9s %9s %9s %9s" unit clock clk_pins registers logic hold sram total]
foreach unit $units {
  set row {}
  set unit_total 0.0
  foreach group $groups {
    lappend row [expr {$by_unit($group,$unit) * 1e3}]
    set unit_total [expr {$unit_total + $by_unit($group,$unit) * 1e3}]
  }
  puts [format "%-12s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $unit {*}$row $unit_total]
}

puts ""
puts [format "sum of the cells %.3f mW: internal %.3f, switching %.3f, leakage %.4f" $grand_total \
        [expr {[lindex $grand 0] * 1e3}] [expr {[lindex $grand 1] * 1e3}] [expr {[lindex $grand 2] * 1e3}]]
