# Density of each floorplan region in a placed Judith-BSF database
#
#   REGION_ODB=build/.../3_place.odb openroad -exit -no_init scripts/region_density.tcl
#
# The regions of the floorplan document (Regions) are found from the SRAMs:
# the west and east columns beside the SRAM columns and their 40 um keep-outs,
# above the south band; channel A and B between the R0 and MX SRAM of the
# upper and lower pairs; the south band below the keep-out under the lowest
# pair. A region's free area is the area of its placement rows outside the
# hard blockages and macros. Its density is the standard-cell area (fill
# cells left out) whose centre lies in it, over its free area. Each region's
# area is also given by unit: the cell name's first level.

set halo 40.0
read_db $::env(REGION_ODB)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

# SRAMs: (left bottom right top) by group and parity
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {u_group([0-3])\W.*(even|odd)} [$inst getName] -> group parity]} {
    error "region_density: macro [$inst getName] names no group and parity"
  }
  set box [$inst getBBox]
  dict set boxes $group $parity [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
if {[dict size $boxes] != 4} {
  error "region_density: expected four SRAM pairs, found [dict size $boxes]"
}
proc box {group parity index} {
  return [lindex [dict get $::boxes $group $parity] $index]
}
set west_left [expr {min([box 0 even 0], [box 2 even 0])}]
set east_right [expr {max([box 1 even 2], [box 3 even 2])}]
set lowest [expr {min([box 2 odd 1], [box 3 odd 1])}]
set band_top [expr {$lowest - $halo}]

set regions [list \
  "west column" [list $core_left $band_top [expr {$west_left - $halo}] $core_top] \
  "channel A" [list $west_left [box 0 odd 3] $east_right [box 0 even 1]] \
  "channel B" [list $west_left [box 2 odd 3] $east_right [box 2 even 1]] \
  "east column" [list [expr {$east_right + $halo}] $band_top $core_right $core_top] \
  "south band" [list $core_left $core_bottom $core_right $band_top]]

# Blocked rectangles: hard blockages and macros
set blocked {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend blocked [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
dict for {group pair} $boxes {
  dict for {parity box} $pair {
    lappend blocked $box
  }
}

# Free row length inside x1..x2 of one row, after the blocked intervals
proc free_length {x1 x2 row_bottom row_top} {
  set intervals {}
  foreach box $::blocked {
    lassign $box left bottom right top
    if {$bottom < $row_top - 1e-6 && $top > $row_bottom + 1e-6 && $left < $x2 && $right > $x1} {
      lappend intervals [list [expr {max($left, $x1)}] [expr {min($right, $x2)}]]
    }
  }
  set covered 0.0
  set reach $x1
  foreach interval [lsort -real -index 0 $intervals] {
    lassign $interval a b
    if {$b <= $reach} {
      continue
    }
    set covered [expr {$covered + $b - max($a, $reach)}]
    set reach $b
  }
  return [expr {$x2 - $x1 - $covered}]
}

set free [dict create]
foreach {name box} $regions {
  lassign $box x1 y1 x2 y2
  set area 0.0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set row_bottom [expr {[$rbox yMin] / $dbu}]
    set row_top [expr {[$rbox yMax] / $dbu}]
    if {$row_bottom < $y1 - 1e-6 || $row_top > $y2 + 1e-6} {
      continue
    }
    set left [expr {max($x1, [$rbox xMin] / $dbu)}]
    set right [expr {min($x2, [$rbox xMax] / $dbu)}]
    if {$right > $left} {
      set area [expr {$area + [free_length $left $right $row_bottom $row_top] * ($row_top - $row_bottom)}]
    }
  }
  dict set free $name $area
}

# Cells by region and unit
set cells [dict create]
set units [dict create]
set outside 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set name [$inst getName]
  set unit [expr {[string first / $name] > 0 ? [string range $name 0 [expr {[string first / $name] - 1}]] : "(top level)"}]
  set found 0
  foreach {region rbox} $regions {
    lassign $rbox x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      if {![dict exists $cells $region]} {
        dict set cells $region 0.0
      }
      dict set cells $region [expr {[dict get $cells $region] + $area}]
      set key [list $region $unit]
      if {![dict exists $units $key]} {
        dict set units $key 0.0
      }
      dict set units $key [expr {[dict get $units $key] + $area}]
      set found 1
      break
    }
  }
  if {!$found} {
    set outside [expr {$outside + $area}]
  }
}

puts "region_density: $::env(REGION_ODB)"
puts [format "%-12s %22s %12s %12s %8s" region "box (um)" "free (um2)" "cells (um2)" density]
foreach {name box} $regions {
  lassign $box x1 y1 x2 y2
  set area [expr {[dict exists $cells $name] ? [dict get $cells $name] : 0.0}]
  puts [format "%-12s %22s %12.0f %12.0f %7.1f%%" $name \
    [format "%.0f,%.0f-%.0f,%.0f" $x1 $y1 $x2 $y2] [dict get $free $name] $area \
    [expr {100.0 * $area / [dict get $free $name]}]]
}
puts [format "%-12s %22s %12s %12.0f" "elsewhere" "" "" $outside]
puts "cells by region and unit (um2):"
foreach key [lsort [dict keys $units]] {
  puts [format "  %-12s %-24s %10.0f" [lindex $key 0] [lindex $key 1] [dict get $units $key]]
}
