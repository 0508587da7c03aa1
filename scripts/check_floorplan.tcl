# Holds a placed Judith-BSF database to the floorplan and scan targets
#
#   FLOORPLAN_ODB=build/.../3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl
#
# FLOORPLAN_PENDING may name items (for example "chains") whose failure is
# printed but does not fail the run, while they stand in the pending list.

set pending [expr {[info exists ::env(FLOORPLAN_PENDING)] ? $::env(FLOORPLAN_PENDING) : ""}]
set failures 0
set pending_failures 0

proc report {item passed message} {
  if {$passed} {
    puts [format "PASS %-12s %s" $item $message]
  } elseif {$item in $::pending} {
    puts [format "FAIL %-12s %s (pending)" $item $message]
    incr ::pending_failures
  } else {
    puts [format "FAIL %-12s %s" $item $message]
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / $::dbu}]
}

proc overlaps {a_left a_bottom a_right a_top b_left b_bottom b_right b_top} {
  return [expr {$a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top}]
}

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

# Instances by kind
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
  } elseif {[$master isCore] && ![$master isFiller]} {
    lappend cells $inst
  }
}

# Utilization
# Standard-cell area of the scan netlist plus macro area over core area. Until
# scan replacement, every plain flop counts at the area of its scan twin.
set cell_area 0.0
set estimated 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> flop]} {
    set twin [[ord::get_db] findMaster sg13g2_s$flop]
    if {$twin ne "NULL"} {
      set master $twin
      incr estimated
    }
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $srams {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
report utilization [expr {abs($utilization - 56.0) <= 2.0}] \
  [format "%.1f%% (target 56 +/- 2), cells %.0f um2 (%d flops at scan area), macros %.0f um2, core %.0f um2" \
    $utilization $cell_area $estimated $macro_area $core_area]
report aspect [expr {abs($aspect - 1.5) <= 0.01}] [format "core %.2f x %.2f um, ratio %.3f (target 1.5)" \
  [microns [$core dx]] [microns [$core dy]] $aspect]

# SRAM arrangement
# Group g is in column g % 2 and pair row g / 2. The even SRAM is in R0 above
# the channel and the odd one in MX below it, so both pin edges face the channel.
set arranged 1
set notes {}
set position [dict create]
foreach inst $srams {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $sram_master || ![regexp {u_group([0-3])\W.*(even|odd)} $name -> group parity]} {
    set arranged 0
    lappend notes "$name is not a stripe buffer SRAM"
    continue
  }
  dict set position $group $parity $inst
  set wanted [expr {$parity eq "even" ? "R0" : "MX"}]
  if {[$inst getOrient] ne $wanted} {
    set arranged 0
    lappend notes "$name is [$inst getOrient], not $wanted"
  }
}
if {[llength $srams] != 8 || [dict size $position] != 4} {
  set arranged 0
  lappend notes "[llength $srams] SRAMs in [dict size $position] groups"
}
set channels {}
dict for {group pair} $position {
  if {![dict exists $pair even] || ![dict exists $pair odd]} {
    set arranged 0
    lappend notes "group $group lacks an SRAM"
    continue
  }
  set even [[dict get $pair even] getBBox]
  set odd [[dict get $pair odd] getBBox]
  set channel [microns [expr {[$even yMin] - [$odd yMax]}]]
  lappend channels [format %.1f $channel]
  if {[$even xMin] != [$odd xMin] || $channel < 100.0 || $channel > 140.0} {
    set arranged 0
    lappend notes [format "group %d channel %.1f um, x offset %.2f um" $group $channel \
      [microns [expr {[$even xMin] - [$odd xMin]}]]]
  }
}
if {$arranged} {
  foreach {west east} {0 1 2 3} {
    set west_box [[dict get $position $west even] getBBox]
    set east_box [[dict get $position $east even] getBBox]
    if {[$west_box xMax] >= [$east_box xMin] || [$west_box yMin] != [$east_box yMin]} {
      set arranged 0
      lappend notes "groups $west and $east are not side by side"
    }
  }
  foreach {upper lower} {0 2 1 3} {
    if {[[[dict get $position $upper odd] getBBox] yMin] <= [[[dict get $position $lower even] getBBox] yMax]} {
      set arranged 0
      lappend notes "group $upper is not above group $lower"
    }
  }
}
report macros $arranged [expr {$arranged ? "pairs R0 over MX, channels $channels um" : [join $notes "; "]}]

# SRAM legality
set legal 1
set notes {}
set grid [$tech getManufacturingGrid]
foreach inst $srams {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set legal 0
    lappend notes "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    set legal 0
    lappend notes "$name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set legal 0
    lappend notes "$name is [$inst getPlacementStatus]"
  }
  foreach other $srams {
    set other_box [$other getBBox]
    if {$other ne $inst && [overlaps [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      set legal 0
      lappend notes "$name overlaps [$other getName]"
    }
  }
}
report legality $legal [expr {$legal ? "[llength $srams] SRAMs inside the core, fixed, on grid, apart" : [join [lsort -unique $notes] "; "]}]

# Keep-outs
# 40 um to each side and behind each back, clear of cells and inside the core,
# and covered by placement blockages.
set halo [expr {round(40.0 * $dbu)}]
set zones {}
foreach inst $srams {
  set box [$inst getBBox]
  set left [$box xMin]
  set right [$box xMax]
  set bottom [$box yMin]
  set top [$box yMax]
  lappend zones [list [$inst getName] side [expr {$left - $halo}] $bottom $left $top]
  lappend zones [list [$inst getName] side $right $bottom [expr {$right + $halo}] $top]
  if {[$inst getOrient] eq "MX"} {
    lappend zones [list [$inst getName] back [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] $bottom]
  } else {
    lappend zones [list [$inst getName] back [expr {$left - $halo}] $top [expr {$right + $halo}] [expr {$top + $halo}]]
  }
}
set kept 1
set notes {}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set step [expr {round(10.0 * $dbu)}]
foreach zone $zones {
  lassign $zone name side left bottom right top
  if {$left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax]} {
    set kept 0
    lappend notes "$name $side keep-out leaves the core"
  }
  set uncovered 0
  for {set x [expr {$left + $step / 2}]} {$x < $right} {incr x $step} {
    for {set y [expr {$bottom + $step / 2}]} {$y < $top} {incr y $step} {
      set covered 0
      foreach rect $blockages {
        lassign $rect bx1 by1 bx2 by2
        if {$x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2} {
          set covered 1
          break
        }
      }
      incr uncovered [expr {!$covered}]
    }
  }
  if {$uncovered} {
    set kept 0
    lappend notes "$name $side keep-out lacks a placement blockage"
  }
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach zone $zones {
    if {[overlaps {*}[lrange $zone 2 end] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      incr intruders
      if {$intruders <= 3} {
        lappend notes "[$inst getName] inside the [lindex $zone 1] keep-out of [lindex $zone 0]"
      }
      break
    }
  }
}
set kept [expr {$kept && $intruders == 0}]
report keep-outs $kept [expr {$kept ? "[llength $zones] zones of 40 um clear and blocked" : "$intruders cells inside; [join $notes {; }]"}]

# Pin sides
proc pin_side {bterm} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$::die xMin]} {
        lappend sides west
      } elseif {[$box xMax] >= [$::die xMax]} {
        lappend sides east
      } elseif {[$box yMin] <= [$::die yMin]} {
        lappend sides south
      } elseif {[$box yMax] >= [$::die yMax]} {
        lappend sides north
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}
set sided 1
set notes {}
set counts [dict create west 0 east 0 south 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match bm_* $name]} {
    set wanted west
  } elseif {[string match lnk_* $name]} {
    set wanted east
  } else {
    set wanted south
  }
  set sides [pin_side $bterm]
  if {$sides ne $wanted} {
    set sided 0
    lappend notes "$name on [expr {$sides eq {} ? {no edge} : $sides}], not $wanted"
  } else {
    dict incr counts $wanted
  }
}
set clock [$block findBTerm clk_f]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set clock_offset 0.0
foreach bpin [$clock getBPins] {
  foreach box [$bpin getBoxes] {
    set clock_offset [expr {max($clock_offset, abs(([$box xMin] + [$box xMax]) / 2.0 - $middle))}]
  }
}
if {$clock_offset > 0.05 * [$die dx]} {
  set sided 0
  lappend notes [format "clk_f %.0f um from the middle of the south edge" [microns $clock_offset]]
}
report pins $sided [expr {$sided ? [format "west %d, east %d, south %d, clk_f %.0f um from the middle" \
  [dict get $counts west] [dict get $counts east] [dict get $counts south] [microns $clock_offset]] : [join [lrange $notes 0 5] "; "]}]

# Routing layers
# Signals on Metal2 to Metal5, supply pins on TopMetal1, nothing on TopMetal2.
set layered 1
set notes {}
set minimum [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set maximum [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$minimum ne "Metal2" || $maximum ne "Metal5"} {
  set layered 0
  lappend notes "routing layers $minimum to $maximum"
}
set signal_layers {Metal2 Metal3 Metal4 Metal5}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "TopMetal1"} {
          set layered 0
          lappend notes "supply pin [$bterm getName] on $layer"
        }
      } elseif {$layer ni $signal_layers} {
        set layered 0
        lappend notes "pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        set layered 0
        lappend notes "[$net getName] has TopMetal2"
        break
      }
    }
  }
}
report layers $layered [expr {$layered ? "signals Metal2 to Metal5, supply pins on TopMetal1, no TopMetal2" : [join [lsort -unique [lrange $notes 0 5]] "; "]}]

# Supplies
# Cells added by placement are joined to the supplies only at the end of the
# flow, so the stored connection rules are applied first. Every supply pin
# must then be on VDD or VSS, and each net must pass the grid check.
global_connect
set supplied 1
set notes {}
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr open
      if {$open <= 3} {
        lappend notes "[$inst getName]/[[$iterm getMTerm] getName] not on $wanted"
      }
    }
  }
}
if {$open} {
  set supplied 0
  lappend notes "$open supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    set supplied 0
    lappend notes "$net: $message"
  }
}
report supplies $supplied [expr {$supplied ? "every supply pin on VDD or VSS, both grids connected" : [join $notes "; "]}]

# Scan chains
# Eight chains from scan_in to scan_out through the scan flops' SCD pins, with
# repair buffers and lockup latches between them. Lengths differ by one flop
# at most, falling-edge flops head their chains, a lockup latch open while the
# launching clock is low joins two clock trees, and no chain ends on a
# synchronizer's first stage.
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      return [list [$inst getName] $inverted]
    }
    if {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list "" $inverted]
}

proc chain_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq_* $master])} {
        lappend loads $iterm
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads $bterm
      }
    }
  }
  return $loads
}

set scan_flops {}
# Spare flops stay off the chains
foreach inst $cells {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
  }
}
if {![llength $scan_flops]} {
  report chains 0 "not yet stitched: no scan flops"
} else {
  set notes {}
  set visited [dict create]
  set lengths {}
  set lockups 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set last_tree ""
    set latch_tree ""
    set rising_seen 0
    while {1} {
      set loads [chain_loads $net]
      if {[llength $loads] != 1} {
        lappend notes "chain $chain branches or stops after [llength $loads] loads at [$net getName]"
        break
      }
      set load [lindex $loads 0]
      if {[string match "*dbBTerm*" $load]} {
        if {[$load getName] ne "scan_out\[$chain\]"} {
          lappend notes "chain $chain ends at [$load getName]"
        }
        break
      }
      set inst [$load getInst]
      if {[string match sg13g2_dllrq_* [[$inst getMaster] getName]]} {
        if {$latch_tree ne ""} {
          lappend notes "chain $chain has two lockup latches in a row at [$inst getName]"
        }
        set latch_tree [clock_source [$inst findITerm GATE_N]]
        incr lockups
        set net [[$inst findITerm Q] getNet]
        continue
      }
      if {[dict exists $visited [$inst getName]]} {
        lappend notes "chain $chain loops at [$inst getName]"
        break
      }
      dict set visited [$inst getName] 1
      incr length
      lassign [clock_source [$inst findITerm CLK]] tree falling
      if {$tree eq ""} {
        lappend notes "[$inst getName] has no traceable clock tree"
      }
      if {$falling && $rising_seen} {
        lappend notes "falling-edge flop [$inst getName] follows a rising-edge flop on chain $chain"
      }
      set rising_seen [expr {$rising_seen || !$falling}]
      if {$last ne ""} {
        if {$tree ne [lindex $last_tree 0] && $latch_tree ne [list [lindex $last_tree 0] 0]} {
          lappend notes "chain $chain passes from [lindex $last_tree 0] to $tree at [$inst getName] without a lockup latch on the launching clock"
        }
        if {$tree eq [lindex $last_tree 0] && $latch_tree ne ""} {
          lappend notes "chain $chain has a lockup latch inside one tree at [$inst getName]"
        }
        if {$latch_tree ne "" && [lindex $last_tree 1]} {
          lappend notes "chain $chain leaves a tree on a falling-edge flop at [$last getName]"
        }
      }
      set latch_tree ""
      set last $inst
      set last_tree [list $tree $falling]
      set net [[$inst findITerm Q] getNet]
    }
    if {$last ne "" && [string match *u_stage1 [$last getName]]} {
      lappend notes "chain $chain ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
  }
  if {[dict size $visited] != [llength $scan_flops]} {
    lappend notes "[expr {[llength $scan_flops] - [dict size $visited]}] scan flops on no chain"
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend notes "lengths $lengths differ by more than one"
  }
  set stitched [expr {[llength $notes] == 0}]
  report chains $stitched [expr {$stitched ? "lengths $lengths, $lockups lockup latches" : [join [lrange $notes 0 5] "; "]}]
}

if {$failures} {
  puts "check_floorplan: $failures item(s) failed"
  exit 1
}
if {$pending_failures} {
  puts "check_floorplan: $pending_failures pending item(s) failed, all others passed"
} else {
  puts "check_floorplan: all items passed"
}
