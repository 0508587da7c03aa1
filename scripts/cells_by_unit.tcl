# Standard cells and their area by unit, and by kind, in one database
#
#   CELLS_ODB=<db.odb> openroad -exit -no_init scripts/cells_by_unit.tcl
#
# A cell's unit is the first part of its hierarchical name (u_group0,
# u_packer, ...); cells that the flow adds at the top (tie cells, clock,
# hold and repair buffers, scan lockup latches) are counted by kind. Fill
# cells and macros are left out. Prints one reStructuredText table row per
# unit, with the kinds after it, and fails on a database it cannot read.

set odb $::env(CELLS_ODB)
if {![file exists $odb]} {
  puts stderr "cells_by_unit: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set units [dict create]
set area_of [dict create]
set total_count 0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [string match sg13g2_fill_* $master_name] || [string match sg13g2_decap_* $master_name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$inst getName]
  if {[regexp {^(u_[A-Za-z_]+[0-9]*)[/.]} $name -> unit]} {
    # Flops keep their unit's name; so do the gates of a unit
  } elseif {[string match sg13g2_tie* $master_name]} {
    set unit "(tie cells)"
  } elseif {[regexp {^(clkbuf|clkload|clock_|cts_|split_clock|eco_clock)} $name]} {
    set unit "(clock tree)"
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set unit "(hold buffers)"
  } elseif {[string match scan_lockup_latch_* $name]} {
    set unit "(scan lockup latches)"
  } elseif {[regexp {^(rebuffer|split|buffer|wire|input|output|place|gate_clone|clone|load_slew|max_cap|max_length|eco)[0-9_]} $name]} {
    set unit "(repair buffers)"
  } else {
    set unit "(other top-level cells)"
  }
  dict incr units $unit
  dict set area_of $unit [expr {[dict exists $area_of $unit] ? [dict get $area_of $unit] + $area : $area}]
  incr total_count
  set total_area [expr {$total_area + $area}]
}

puts [format "cells_by_unit: %s" $odb]
puts [format "%-26s %8s %12s" unit cells "area (um2)"]
foreach unit [lsort [dict keys $units]] {
  puts [format "%-26s %8d %12.0f" $unit [dict get $units $unit] [dict get $area_of $unit]]
}
puts [format "%-26s %8d %12.0f" total $total_count $total_area]
