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
# Each such pin takes a diode of its own, on its net and within
# ::macro_diode_reach of it (Manhattan, between the pin's centre and the
# diode's). On each net the pins and diodes are paired nearest first.
#
# ::macro_diodes gives every pin left without a diode a new one, placed at its
# target unlegalized (status PLACED) and named ANTENNA_sram_N, and returns the
# new instances; the caller legalizes and routes them. With add 0 it places
# none and returns the pins left without one, by name.
# ::macro_diodes_complete, on a legal placement, places and legalizes diodes
# for such pins, every other cell held, for up to three rounds, and returns
# the new instances; pins still without one are an error.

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

proc ::macro_diode_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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

  # Targets by net: the SRAM's own input pin, or every gate that its output
  # drives, with the point where a new diode goes
  set targets [dict create]
  set nets [dict create]
  set macros 0
  set input_pins 0
  set sink_pins 0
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
      set name [$net getName]
      dict set nets $name $net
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
        dict lappend targets $name [list $x $y $tx $ty $iterm]
        incr input_pins
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set sink_inst [$sink getInst]
          if {$sink_inst eq $inst || ![$sink isInputSignal] || [::macro_diode_is_diode $sink_inst]} {
            continue
          }
          lassign [::macro_diode_pin_xy $sink] x y
          dict lappend targets $name [list $x $y $x $y $sink]
          incr sink_pins
        }
      }
    }
  }
  if {$macros == 0} {
    error "macro_diodes: no hardened block in the design"
  }

  # Next free name
  set serial 0
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_sram_([0-9]+)$} [$inst getName] -> n] && $n >= $serial} {
      set serial [expr {$n + 1}]
    }
  }

  set added {}
  set unserved {}
  set served 0
  set farthest 0
  dict for {name net_targets} $targets {
    set net [dict get $nets $name]
    # Diodes on the net, and every pin-diode pair within reach, nearest first
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[::macro_diode_is_diode $inst]} {
        set box [$inst getBBox]
        lappend diodes [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set pairs {}
    set nearest [dict create]
    for {set t 0} {$t < [llength $net_targets]} {incr t} {
      lassign [lindex $net_targets $t] x y
      for {set d 0} {$d < [llength $diodes]} {incr d} {
        lassign [lindex $diodes $d] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {![dict exists $nearest $t] || $distance < [dict get $nearest $t]} {
          dict set nearest $t $distance
        }
        if {$distance <= $reach} {
          lappend pairs [list $distance $t $d]
        }
      }
    }
    set pin_taken [dict create]
    set diode_taken [dict create]
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance t d
      if {[dict exists $pin_taken $t] || [dict exists $diode_taken $d]} {
        continue
      }
      dict set pin_taken $t 1
      dict set diode_taken $d 1
      set farthest [expr {max($farthest, $distance)}]
      incr served
    }
    for {set t 0} {$t < [llength $net_targets]} {incr t} {
      if {[dict exists $pin_taken $t]} {
        continue
      }
      lassign [lindex $net_targets $t] x y tx ty pin
      if {!$add} {
        set gap [expr {[dict exists $nearest $t] ? [format "%.2f um" [expr {[dict get $nearest $t] / double($dbu)}]] : "none"}]
        lappend unserved "[::macro_diode_name $pin] (nearest diode on its net: $gap)"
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
      lappend added $diode
    }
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

# Legalizes the given cells, every other placed cell held where it is
proc ::macro_diodes_legalize {insts} {
  set new [dict create]
  foreach inst $insts {
    dict set new [$inst getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc ::macro_diodes_complete {} {
  set added {}
  for {set round 0} {$round < 3} {incr round} {
    set unserved [::macro_diodes 0]
    if {![llength $unserved]} {
      return $added
    }
    puts "macro_diodes: round [expr {$round + 1}], [llength $unserved] pins without a diode of their own: [lrange $unserved 0 9]"
    set new [::macro_diodes 1]
    ::macro_diodes_legalize $new
    lappend added {*}$new
  }
  set unserved [::macro_diodes 0]
  if {[llength $unserved]} {
    error "macro_diodes: [llength $unserved] pins without a diode within $::macro_diode_reach um after three rounds: [lrange $unserved 0 9]"
  }
  return $added
}
