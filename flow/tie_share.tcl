# Tie cells shared among nearby pins, on the global placement
#
# The flow's tie repair gives every tied pin a tie cell of its own: most are
# the reset pins of flops without a reset (every flop of the kit has one) and
# the SRAMs' unused BIST pins. Here the pins of each tie kind are sorted into
# square bins of TIE_SHARE_BIN um by the pin's place, and each bin's pins are
# split into runs of at most TIE_SHARE_FANOUT along the row order. Each run
# keeps the tie cell nearest its middle and drives every pin of the run from
# it; the other tie cells and their nets go. A pin is thus never further from
# its tie cell than the bin's two sides (Manhattan), and no tie cell drives
# more pins than the Liberty fanout limit. SRAM pins, whose capacitance is
# several times a gate's, share among at most TIE_SHARE_MACRO_FANOUT (trial
# routing, with SRAM pins binned by the SRAM's middle and eight to a tie
# cell: a BIST pin at 0.558 ns of slew against 0.476 at typical). Ties that
# drive a port or more than one pin are left as they are.

proc ::tie_share {bin_um max_fanout macro_fanout} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bin [expr {round($bin_um * $dbu)}]
  set before 0
  set after 0
  foreach master_name {sg13g2_tiehi sg13g2_tielo} {
    # Pins of this kind, by bin: {x y tie_inst load_iterm}
    set bins [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} {
        continue
      }
      incr before
      set out ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set out $iterm
        }
      }
      set net [expr {$out eq "" ? "NULL" : [$out getNet]}]
      if {$net eq "NULL"} {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
        continue
      }
      set load [lindex $loads 0]
      # The pin's own place: an SRAM's pins lie along its edge, far apart
      lassign [$load getAvgXY] found x y
      if {!$found} {
        set box [[$load getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      # SRAM pins are binned apart: their input capacitance is several times a
      # gate's, so a tie cell drives fewer of them
      set macro [[[$load getInst] getMaster] isBlock]
      dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}] $macro] [list $x $y $inst $load]
    }
    foreach key [dict keys $bins] {
      set fanout [expr {[lindex $key 2] ? $macro_fanout : $max_fanout}]
      # Row order inside the bin: by y, then x (lsort is a stable merge sort)
      set pins [lsort -integer -index 0 [dict get $bins $key]]
      set pins [lsort -integer -index 1 $pins]
      for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
        set run [lrange $pins $first [expr {$first + $fanout - 1}]]
        set cx 0
        set cy 0
        foreach pin $run {
          incr cx [lindex $pin 0]
          incr cy [lindex $pin 1]
        }
        set cx [expr {$cx / [llength $run]}]
        set cy [expr {$cy / [llength $run]}]
        # The tie cell nearest the run's middle stays
        set keep ""
        set best -1
        foreach pin $run {
          set loc [[lindex $pin 2] getLocation]
          set d [expr {abs([lindex $loc 0] - $cx) + abs([lindex $loc 1] - $cy)}]
          if {$best < 0 || $d < $best} {
            set best $d
            set keep [lindex $pin 2]
          }
        }
        set keep_net ""
        foreach iterm [$keep getITerms] {
          if {[$iterm isOutputSignal]} {
            set keep_net [$iterm getNet]
          }
        }
        foreach pin $run {
          set inst [lindex $pin 2]
          if {$inst eq $keep} {
            continue
          }
          set load [lindex $pin 3]
          set old_net [$load getNet]
          $load disconnect
          $load connect $keep_net
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $old_net
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
      incr after
    }
  }
  utl::info FLW 9301 [format "tie cells shared: %d before, %d after (bins of %g um, fanout at most %d, %d on SRAM pins)" \
    $before $after $bin_um $max_fanout $macro_fanout]
}
