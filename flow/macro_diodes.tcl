# Antenna diodes beside the SRAMs' pins
#
# The antenna rule counts a driver or a diode only from the metal layer that
# first joins it to a gate, and the gates and wires inside an SRAM count too.
# An SRAM input's own wire takes up to 41% of the limit (its LEF's
# cumulative ratio on Metal2, 82.44 of 200 on A_ADDR[7]), and the route
# from a far driver can reach a higher layer before it joins the driver; the
# gates that an SRAM output drives see the route before it reaches the SRAM's
# driver. OpenROAD's antenna check does not see the metal and gates inside the
# macro. So every SRAM input pin on a net gets an sg13g2_antennanp diode beside
# it, outside the pin-access row, and so does every gate that an SRAM output
# drives; routing then joins each diode to its pin over a few microns of low
# metal.
#
# ::macro_diodes places the diodes that are missing: each pin takes a diode of
# its own, on its net within ::macro_diode_reach of it (Manhattan, between the
# pin's centre and the diode's), and a pin left without one gets a new one. New diodes are placed at their
# target, unlegalized (status PLACED), named ANTENNA_sram_N; the caller
# legalizes and routes them. Returns the list of new instances. With add 0 it
# places none and returns the pins left unserved, as the gate or SRAM pin's
# name.

set ::macro_diode_master sg13g2_antennanp
set ::macro_diode_reach 40.0

proc ::macro_diode_is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq $::macro_diode_master}]
}

# Centre of an instance pin, in database units
proc ::macro_diode_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# The nearest diode on the net within reach of the point that serves no other
# pin yet, which then serves this one; "" when there is none
proc ::macro_diode_take {net x y reach used_name} {
  upvar $used_name used
  set best ""
  set best_distance 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![::macro_diode_is_diode $inst] || [dict exists $used [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    dict set used [$best getName] 1
  }
  return $best
}

proc ::macro_diodes {{add 1}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$db findMaster $::macro_diode_master]
  if {$master eq "NULL"} {
    error "macro_diodes: no master $::macro_diode_master"
  }
  set reach [expr {round($::macro_diode_reach * $dbu)}]
  set width [$master getWidth]
  set height [$master getHeight]
  # Pins on an SRAM edge look out across the pin-access row: the target is one
  # and a half rows out from the edge
  set out [expr {round(1.5 * $height)}]

  # Next free name
  set serial 0
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_sram_([0-9]+)$} [$inst getName] -> n] && $n >= $serial} {
      set serial [expr {$n + 1}]
    }
  }

  set added {}
  set unserved {}
  set used [dict create]
  set farthest 0
  set macros 0
  set input_pins 0
  set sink_pins 0
  set served 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      # Targets: the SRAM's own pin, or every gate that its output drives
      set targets {}
      if {[$iterm isInputSignal]} {
        lassign [::macro_diode_pin_xy $iterm] x y
        # Nearest edge of the SRAM, and out across it
        set edges [list [list [expr {$y - [$box yMin]}] 0 -1] [list [expr {[$box yMax] - $y}] 0 1] \
                        [list [expr {$x - [$box xMin]}] -1 0] [list [expr {[$box xMax] - $x}] 1 0]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] gap sx sy
        if {$sx == 0} {
          set tx $x
          set ty [expr {$sy < 0 ? [$box yMin] - $out - $height : [$box yMax] + $out}]
        } else {
          set ty $y
          set tx [expr {$sx < 0 ? [$box xMin] - $out - $width : [$box xMax] + $out}]
        }
        lappend targets [list $x $y $tx $ty $iterm]
        incr input_pins
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set sink_inst [$sink getInst]
          if {$sink_inst eq $inst || ![$sink isInputSignal] || [::macro_diode_is_diode $sink_inst]} {
            continue
          }
          lassign [::macro_diode_pin_xy $sink] x y
          lappend targets [list $x $y $x $y $sink]
          incr sink_pins
        }
      }
      foreach target $targets {
        lassign $target x y tx ty pin
        set diode [::macro_diode_take $net $x $y $reach used]
        if {$diode ne ""} {
          set box [$diode getBBox]
          set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
          set farthest [expr {max($farthest, $distance)}]
          incr served
          continue
        }
        if {!$add} {
          lappend unserved "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
          continue
        }
        set diode [odb::dbInst_create $block $master ANTENNA_sram_$serial]
        incr serial
        $diode setLocation [expr {$tx - $width / 2}] $ty
        $diode setPlacementStatus PLACED
        foreach diode_iterm [$diode getITerms] {
          if {[$diode_iterm isInputSignal]} {
            $diode_iterm connect $net
          }
        }
        dict set used [$diode getName] 1
        lappend added $diode
      }
    }
  }
  if {$macros == 0} {
    error "macro_diodes: no hardened block in the design"
  }
  if {!$add} {
    utl::info FLW 9421 [format "macro diodes: %d SRAMs, %d input pins and %d gates they drive, %d with a diode within %.1f um (the farthest %.2f um), %d without" \
      $macros $input_pins $sink_pins $served $::macro_diode_reach [expr {$farthest / double($dbu)}] [llength $unserved]]
    return $unserved
  }
  global_connect
  utl::info FLW 9420 [format "macro diodes: %d SRAMs, %d input pins and %d gates they drive, %d served already, %d diodes added" \
    $macros $input_pins $sink_pins $served [llength $added]]
  return $added
}
