# Spare cells for metal-only ECOs, on the global placement

# Rows free of keep-outs and macros, as intervals by row bottom
proc ::spare_free_rows {block} {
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
  set free [dict create]
  set orient [dict create]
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
    dict lappend free [$box yMin] {*}$intervals
    dict set orient [$box yMin] [$row getOrient]
  }
  return [list $free $orient]
}

# Intersection of two interval lists
proc ::spare_overlap {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$high > $low} {
        lappend result [list $low $high]
      }
    }
  }
  return $result
}

proc ::spare_cells {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set pitch_x [expr {[info exists ::env(SPARE_PITCH_X)] ? $::env(SPARE_PITCH_X) : 280}]
  set pitch_y [expr {[info exists ::env(SPARE_PITCH_Y)] ? $::env(SPARE_PITCH_Y) : 215}]
  set mix [expr {[info exists ::env(SPARE_MIX)] ? $::env(SPARE_MIX) : {sg13g2_and2_1 sg13g2_or2_1 \
    sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_sdfrbpq_1}}]
  set clock_mux [expr {[info exists ::env(SPARE_CLOCK)] ? $::env(SPARE_CLOCK) : "u_clock/u_mux_h/u_cell"}]
  set fanout [expr {[info exists ::env(TIE_SHARE_FANOUT)] ? $::env(TIE_SHARE_FANOUT) : 8}]

  # Spare flops on the clk_h tree
  # The tree builder takes them as sinks like any other register, so a patch
  # on clk_h, where most of the logic lies, changes no clock wire. Without a
  # clock mux the clock pin is tied low.
  set clock_net ""
  if {$clock_mux ne ""} {
    set mux [$block findInst $clock_mux]
    if {$mux eq "NULL"} {
      utl::error FLW 9401 "spare clock mux $clock_mux not found"
    }
    foreach iterm [$mux getITerms] {
      if {[$iterm isOutputSignal]} {
        set clock_net [$iterm getNet]
      }
    }
  }

  # Cluster layout
  # Two rows, the widest cells first, each cell to the shorter row. A tie
  # cell drives at most TIE_SHARE_FANOUT pins, the Liberty fanout limit.
  set low_pins 0
  set high_pins 0
  set cells {}
  set kinds [dict create]
  foreach name $mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 9402 "spare master $name not found"
    }
    # A kind named twice in the mix is numbered from its second cell on
    regsub {^sg13g2_(.*)_[0-9]+$} $name {\1} base
    set kind $base
    if {[dict exists $kinds $base]} {
      set kind ${base}_[dict get $kinds $base]
    }
    dict incr kinds $base
    lappend cells [list $kind $master]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "RESET_B"} {
        incr high_pins
      } else {
        incr low_pins
      }
    }
    if {[$master isSequential] && $clock_net eq ""} {
      incr low_pins
    }
  }
  set low_ties [expr {($low_pins + $fanout - 1) / $fanout}]
  set high_ties [expr {($high_pins + $fanout - 1) / $fanout}]
  for {set tie 0} {$tie < $low_ties} {incr tie} {
    lappend cells [list tielo_$tie [$db findMaster sg13g2_tielo]]
  }
  for {set tie 0} {$tie < $high_ties} {incr tie} {
    lappend cells [list tiehi_$tie [$db findMaster sg13g2_tiehi]]
  }
  set row_width {0 0}
  set layout {}
  foreach cell [lsort -decreasing -integer -index 2 [lmap cell $cells {list {*}$cell [[lindex $cell 1] getWidth]}]] {
    set row [expr {[lindex $row_width 1] < [lindex $row_width 0]}]
    lappend layout [list {*}[lrange $cell 0 1] [lindex $row_width $row] $row]
    lset row_width $row [expr {[lindex $row_width $row] + [lindex $cell 2]}]
  }
  set width [tcl::mathfunc::max {*}$row_width]

  # Free rows in pairs
  lassign [::spare_free_rows $block] free orient
  set pairs {}
  foreach y [lsort -integer [dict keys $free]] {
    set above [expr {$y + $row_height}]
    if {[dict exists $free $above]} {
      foreach interval [::spare_overlap [dict get $free $y] [dict get $free $above]] {
        if {[lindex $interval 1] - [lindex $interval 0] >= $width} {
          lappend pairs [list $y {*}$interval]
        }
      }
    }
  }

  # Grid over the core
  # Each cluster stands at the free pair of rows nearest its grid point
  # (Manhattan), and the detailed placer legalizes it with the rest. A grid
  # point inside an SRAM or its keep-out is moved, often into a channel that
  # a nearer grid point already serves: points are taken by how far they
  # moved, and one that lands within half a pitch of a taken cluster is left
  # out.
  set columns [expr {int(ceil([$core dx] / double($pitch_x * $dbu)))}]
  set rows [expr {int(ceil([$core dy] / double($pitch_y * $dbu)))}]
  set spacing [expr {min([$core dx] / $columns, [$core dy] / $rows) / 2.0}]
  set candidates {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set grid_x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
      set grid_y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
      set best ""
      set best_distance Inf
      foreach pair $pairs {
        lassign $pair y low high
        set x [expr {min(max($grid_x - $width / 2.0, $low), $high - $width)}]
        set x [expr {[$core xMin] + int(($x - [$core xMin]) / $site) * $site}]
        if {$x < $low} {
          incr x $site
        }
        set distance [expr {abs($x + $width / 2.0 - $grid_x) + abs($y + $row_height - $grid_y)}]
        if {$distance < $best_distance} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        utl::error FLW 9403 "no free rows of [expr {$width / $dbu}] um for spare cells"
      }
      lappend candidates [list $best_distance $row $column {*}$best]
    }
  }
  set taken {}
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate moved row column x y
    set near 0
    foreach spot $taken {
      if {abs($x - [lindex $spot 2]) + abs($y - [lindex $spot 3]) < $spacing} {
        set near 1
      }
    }
    if {!$near} {
      lappend taken [list $row $column $x $y]
    }
  }

  set clusters 0
  set untouchable {}
  foreach spot [lsort -integer -index 0 [lsort -integer -index 1 $taken]] {
    lassign $spot row column x y
    set prefix spare_${row}_${column}
    set insts [dict create]
    foreach cell $layout {
      lassign $cell kind master offset cell_row
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      set cell_y [expr {$y + $cell_row * $row_height}]
      $inst setOrient [dict get $orient $cell_y]
      $inst setLocation [expr {$x + $offset}] $cell_y
      $inst setPlacementStatus PLACED
      dict set insts $kind $inst
    }

    # Tied inputs
    # Every input is held low, and an active-low reset high
    set low_loads {}
    set high_loads {}
    foreach kind [dict keys $insts] {
      set inst [dict get $insts $kind]
      if {[string match tie* $kind]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {[$mterm getSigType] eq "CLOCK" && $clock_net ne ""} {
          $iterm connect $clock_net
        } elseif {[$mterm getName] eq "RESET_B"} {
          lappend high_loads $iterm
        } else {
          lappend low_loads $iterm
        }
      }
    }
    foreach {tie_kind loads count} [list tielo $low_loads $low_ties tiehi $high_loads $high_ties] {
      for {set tie 0} {$tie < $count} {incr tie} {
        set tie_inst [dict get $insts ${tie_kind}_$tie]
        set net [odb::dbNet_create $block ${prefix}_${tie_kind}_net_$tie]
        foreach iterm [$tie_inst getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $net
          }
        }
        # Loads split evenly among the tie cells of their kind
        for {set load $tie} {$load < [llength $loads]} {incr load $count} {
          [lindex $loads $load] connect $net
        }
      }
    }
    dict for {kind inst} $insts {
      if {![[$inst getMaster] isSequential]} {
        lappend untouchable $inst
      }
    }
    incr clusters
  }

  # Supplies, then dont_touch
  # Gates and tie cells are dont_touch, flops stay free for the tree builder
  # (ODB-0370). global_connect skips a dont_touch cell (ODB-0383), the flow's
  # final one too, so the spares join the supplies first. A patch clears the
  # flag before it reconnects a spare (ODB-0369).
  global_connect
  foreach inst $untouchable {
    $inst setDoNotTouch 1
  }

  utl::info FLW 9404 [format "spare cells: %d clusters of %d gates on a %d x %d grid (pitch %.1f x %.1f um, %d points left out), %d tie cells each" \
    $clusters [llength $mix] $columns $rows [expr {[$core dx] / double($columns * $dbu)}] \
    [expr {[$core dy] / double($rows * $dbu)}] [expr {$columns * $rows - $clusters}] [expr {$low_ties + $high_ties}]]
}
