# Spare cells of a database: count, area, reach, and the spare for functional ECO 1
# Usage: SPARE_ODB=db.odb [SPARE_ECO_ODB=db.odb] openroad -exit -no_init scripts/spare_report.tcl

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

# Spares by kind and by cluster
set cell_area 0.0
set macro_area 0.0
set counts [dict create]
set areas [dict create]
set clusters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^spare_([0-9]+)_([0-9]+)_(.+)$} [$inst getName] -> row column kind]} {
    continue
  }
  regsub {_[0-9]+$} $kind {} kind
  dict incr counts $kind
  dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + $area}]
  set box [$inst getBBox]
  dict lappend clusters "$row $column" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
if {![dict size $counts]} {
  puts "spare_report: no spare cells in $::env(SPARE_ODB)"
  exit 1
}

set spare_area 0.0
set spare_count 0
puts [format "%-10s %6s %10s" kind count "area (um2)"]
foreach kind [lsort [dict keys $counts]] {
  puts [format "%-10s %6d %10.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
  set spare_area [expr {$spare_area + [dict get $areas $kind]}]
  incr spare_count [dict get $counts $kind]
}
puts [format "%-10s %6d %10.1f" all $spare_count $spare_area]
puts [format "spare area: %.2f%% of the core (%.0f um2), %.2f%% of the standard-cell area (%.0f um2)" \
  [expr {100.0 * $spare_area / $core_area}] $core_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts [format "utilization: %.2f%% with the spares, %.2f%% without" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]]

# Cluster centres
set centres {}
dict for {key points} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach {x y} $points {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $points] / 2}]
  lappend centres [list $key [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
puts "clusters: [llength $centres]"

# Reach
# Every standard-cell row outside the hard keep-outs and the macros is
# sampled every 2 um along its middle, so the figure is exact to 1 um
set obstacles {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend obstacles [$blockage getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
set step [expr {round(2.0 * $dbu)}]
set worst -1.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set intervals [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    if {[$obstacle yMin] >= [$box yMax] || [$obstacle yMax] <= [$box yMin]} {
      continue
    }
    set cut {}
    foreach interval $intervals {
      lassign $interval low high
      if {[$obstacle xMin] > $low} {
        lappend cut [list $low [expr {min($high, [$obstacle xMin])}]]
      }
      if {[$obstacle xMax] < $high} {
        lappend cut [list [expr {max($low, [$obstacle xMax])}] $high]
      }
    }
    set intervals $cut
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set row_centres [lmap centre $centres {list [lindex $centre 1] [expr {abs($y - [lindex $centre 2])}]}]
  foreach interval $intervals {
    lassign $interval low high
    set samples [list $high]
    for {set x $low} {$x < $high} {incr x $step} {
      lappend samples $x
    }
    foreach x $samples {
      set x [expr {$x / $dbu}]
      set nearest Inf
      foreach centre $row_centres {
        set distance [expr {abs($x - [lindex $centre 0]) + [lindex $centre 1]}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point [list $x $y]
      }
    }
  }
}
puts [format "largest distance from a standard-cell site to the nearest cluster: %.1f um (Manhattan, at %.1f %.1f um)" \
  $worst {*}$worst_point]

# Functional ECO 1
# The commit start's driver is found by its net: release 3.1 renamed the
# driven net when the AND2 took its place
set eco_block $block
if {[info exists ::env(SPARE_ECO_ODB)]} {
  set eco_db [odb::dbDatabase_create]
  odb::read_db $eco_db $::env(SPARE_ECO_ODB)
  set eco_block [[$eco_db getChip] getBlock]
}
set driver ""
foreach name {u_regs/eco1_commit_start_unreset u_regs/commit_start} {
  set net [$eco_block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  break
}
if {$driver eq ""} {
  puts "ECO 1: no driver of the commit start found"
  exit 1
}
lassign [$driver getAvgXY] found driver_x driver_y
set driver_x [expr {$driver_x / $dbu}]
set driver_y [expr {$driver_y / $dbu}]
set best ""
set best_distance Inf
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_[0-9]+_and2(_[0-9]+)?$} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $driver_x) \
    + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $driver_y)}]
  if {$distance < $best_distance} {
    set best [$inst getName]
    set best_distance $distance
  }
}
puts [format "ECO 1: commit start driven by %s/%s at %.1f %.1f um; nearest spare AND2 %s, %.1f um away (Manhattan)" \
  [[$driver getInst] getName] [[$driver getMTerm] getName] $driver_x $driver_y $best $best_distance]
