# Standard cells and their area by unit, and by kind, in one database
#
#   CELLS_ODB=<db.odb> openroad -exit -no_init scripts/cells_by_unit.tcl
#
# A cell's unit is the first part of its hierarchical name (u_group0,
# u_packer, ...). Cells that the flow adds (tie cells, clock-tree cells, hold
# and repair buffers, scan lockup latches) are counted by kind, from their
# master or the names the flow gives them, wherever the hierarchy put them.
# Fill cells and macros are left out. Prints one row per unit, with the kinds
# after it: cells, area and flip-flops and latches, and fails on a database it
# cannot read.

set odb $::env(CELLS_ODB)
if {![file exists $odb]} {
  puts stderr "cells_by_unit: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set units [dict create]
set flops_of [dict create]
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
  set leaf [lindex [split $name /] end]
  # Cells the flow adds are counted by kind, wherever the hierarchy put them
  if {[regexp {^spare_[0-9]+_[0-9]+_} $name]} {
    set unit "(spare cells)"
  } elseif {[string match sg13g2_tie* $master_name]} {
    set unit "(tie cells)"
  } elseif {[regexp {^hold[0-9]+$} $leaf]} {
    set unit "(hold buffers)"
  } elseif {[regexp {^(clkbuf|clkload|clock_edge|split_clock)|_(root|region|repeater|pad|leaf_pad|trim)[0-9]*$} $leaf]} {
    set unit "(clock tree)"
  } elseif {[string match scan_lockup_latch_* $leaf]} {
    set unit "(scan lockup latches)"
  } elseif {[regexp {^(rebuffer|split|place|fanout|input|output|wire|max_cap|max_length|load_slew|gate_clone|clone|eco|electrical)[0-9_]} $leaf]} {
    set unit "(repair buffers)"
  } elseif {[regexp {^(u_[A-Za-z_]+[0-9]*)/} $name -> unit]} {
    # A unit's own logic keeps its unit's name
  } else {
    set unit "(other top-level cells)"
  }
  dict incr units $unit
  # Flip-flops and latches: the kit's sequential cells, scan twins included
  if {[regexp {^sg13g2_(dfrbp|dfrbpq|sdfbbp|sdfrbp|sdfrbpq|dlh|dll)} $master_name]} {
    dict incr flops_of $unit
  }
  dict set area_of $unit [expr {[dict exists $area_of $unit] ? [dict get $area_of $unit] + $area : $area}]
  incr total_count
  set total_area [expr {$total_area + $area}]
}

puts [format "cells_by_unit: %s" $odb]
puts [format "%-26s %8s %12s %8s" unit cells "area (um2)" flops]
set total_flops 0
foreach unit [lsort [dict keys $units]] {
  set flops [expr {[dict exists $flops_of $unit] ? [dict get $flops_of $unit] : 0}]
  incr total_flops $flops
  puts [format "%-26s %8d %12.0f %8d" $unit [dict get $units $unit] [dict get $area_of $unit] $flops]
}
puts [format "%-26s %8d %12.0f %8d" total $total_count $total_area $total_flops]
