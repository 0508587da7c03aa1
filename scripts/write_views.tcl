# Hand-off views of a routed Judith-BSF database, one step a session
#
#   VIEWS_STEP=layout VIEWS_ODB=6_final.odb VIEWS_OUT=build/views openroad -exit -no_init scripts/write_views.tcl
#   VIEWS_STEP=parasitics VIEWS_CORNER=slow_1p08V_125C ...
#   VIEWS_STEP=timing VIEWS_MODE=func VIEWS_CORNER=slow_1p08V_125C ...
#   VIEWS_STEP=check_abstract ...
#   VIEWS_STEP=check_netlist VIEWS_MODE=func VIEWS_CORNER=slow_1p08V_125C ...

set root [file dirname [file dirname [file normalize [info script]]]]
set step $::env(VIEWS_STEP)
set out $::env(VIEWS_OUT)
set design judith_bsf

source $root/scripts/corner_design.tcl

set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set modes {func shift}

# The kit's extraction rules are nominal. The slow corner takes 12% more
# wire capacitance and the fast corner 12% less, as the sign-off extraction
# does.
set capacitance_scale [dict create slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88]

set mode_sdc [dict create func $root/flow/judith_bsf.sdc shift $root/flow/judith_bsf_shift.sdc]

# The flow's LEFs
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set flow_lefs [list $platform_lef/sg13g2_tech.lef $platform_lef/sg13g2_stdcell.lef \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef]

proc corner_setting {} {
  set corner $::env(VIEWS_CORNER)
  if {$corner ni $::corners} {
    error "VIEWS_CORNER is $corner, not one of $::corners"
  }
  return $corner
}

proc mode_setting {} {
  set mode $::env(VIEWS_MODE)
  if {$mode ni $::modes} {
    error "VIEWS_MODE is $mode, not one of $::modes"
  }
  return $mode
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Views fail on the first fault, and the read-back lists all of them first
proc fault {text} {
  lappend ::faults $text
  puts "views: FAIL $text"
}

proc faults_end {name} {
  if {[llength $::faults]} {
    error "$name: [llength $::faults] faults"
  }
  puts "views: $name passed"
}
set faults {}

# Parasitics of a design, where only drivers of nothing may go without
# wires. An empty extraction leaves whole nets unannotated, and wiring of
# another database leaves nets partly annotated.
proc annotation_faults {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated} $report -> partial]} {
    return [list "no annotation report: $report"]
  }
  set faults {}
  if {$partial} {
    lappend faults "$partial drivers partly annotated"
  }
  set loaded {}
  foreach line [split $report \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net in {"" NULL}} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    lappend faults "[llength $loaded] loaded drivers without wires: [lrange $loaded 0 4]"
  }
  return $faults
}

# Divided-clock arcs
# write_timing_model gives arcs only against clocks declared on ports, and
# clk_h and clk_q are declared on the block's own clock muxes. Their ports are
# measured here the way the model writer measures port clocks, and their arcs
# refer to clk_f, whose rising edge starts every divided edge: setup and hold
# are the data delay from the port less the capture clock's latency from the
# clk_f port, plus the library check, and an output's delay counts from the
# clk_f edge. Inputs take their worst register over all three clocks, so
# a port that also reaches clk_f registers keeps one arc of each kind.

proc seconds_to_ns {value} {
  return [format %.5f [expr {$value * 1e9}]]
}

proc divided_clocks {master} {
  set divided {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    set ratio [expr {[get_property $clock period] / [get_property [get_clocks $master] period]}]
    if {abs($ratio - round($ratio)) > 1e-6} {
      error "[get_name $clock] is not a whole multiple of $master"
    }
    dict set divided [get_name $clock] [expr {round($ratio)}]
  }
  return $divided
}

# {rise|fall setup|hold} margin over the register checks that clocks
# capture, and the capture clocks met under "clocks"
proc input_margins {port clocks} {
  set margins [dict create clocks {}]
  foreach transition {rise fall} {
    foreach {delay role} {max setup min hold} {
      set ends [find_timing_paths -${transition}_from $port -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        if {![$end is_check]} {
          continue
        }
        set edge [$end target_clk_edge]
        set clock [get_name [$edge clock]]
        if {$clock ni $clocks} {
          continue
        }
        # A falling-edge register counts from the rising edge after it, one
        # period minus the edge's time later, so every arc refers to the
        # clk_f edge on which the divided clock rises
        set period [expr {[get_property [$edge clock] period] * 1e-9}]
        set edge_time [expr {fmod([$edge time], $period)}]
        set shift [expr {$edge_time > 0 ? $period - $edge_time : 0.0}]
        if {$clock ni [dict get $margins clocks]} {
          dict lappend margins clocks $clock
        }
        # Arrivals along the path itself, without the offset of the launch
        # edge that the check picks
        set path [$end path]
        set data [expr {[$path arrival] - [[$path start_path] arrival]}]
        set latency [$end target_clk_delay]
        if {$role eq "setup"} {
          set margin [expr {$data - $latency + [$end margin] + $shift}]
        } else {
          set margin [expr {$latency - $data + [$end margin] - $shift}]
        }
        set key [list $transition $role]
        if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
          dict set margins $key $margin
        }
      }
    }
  }
  return $margins
}

# {rise|fall} delay from the launching clk_f edge and slew at the port, in ns
proc output_delays {port clocks} {
  set delays {}
  foreach transition {rise fall} {
    set ends [find_timing_paths -${transition}_to $port -path_delay max \
      -group_path_count 1000 -endpoint_path_count 100]
    foreach end $ends {
      set clock [get_property $end startpoint_clock]
      if {$clock eq "" || [get_name $clock] ni $clocks} {
        continue
      }

      # Rising edges lie on whole periods of their clock from 0, and the
      # register and wire after the tree take less than one period.
      set period [expr {[get_property $clock period] * 1e-9}]
      set arrival [[$end path] arrival]
      set launch [expr {$period * floor(($arrival - [$end source_clk_latency]) / $period)}]
      set delay [expr {$arrival - $launch}]
      if {![dict exists $delays $transition] || $delay > [dict get $delays $transition]} {
        dict set delays $transition $delay
      }
    }
    if {[dict exists $delays $transition]} {
      dict set delays ${transition}_slew [get_property $port slew_max_$transition]
    }
  }
  return $delays
}

proc constraint_group {type margins} {
  set text "      timing() {\n        related_pin : \"$::divided_master\";\n        timing_type : $type;\n"
  foreach transition {rise fall} {
    set key [list $transition [expr {$type eq "setup_rising" ? "setup" : "hold"}]]
    if {[dict exists $margins $key]} {
      append text "        ${transition}_constraint(scalar) {\n"
      append text "          values(\"[seconds_to_ns [dict get $margins $key]]\");\n        }\n"
    }
  }
  return "$text      }\n"
}

proc delay_group {loads tables} {
  set index "index_1(\"[join $loads {, }]\");"
  set text "      timing() {\n        related_pin : \"$::divided_master\";\n        timing_type : rising_edge;\n"
  foreach {table key} {cell_rise rise rise_transition rise_slew cell_fall fall fall_transition fall_slew} {
    if {![dict exists $tables $key]} {
      continue
    }
    append text "        $table\(divided_clock_load) {\n          $index\n"
    append text "          values(\"[join [dict get $tables $key] {, }]\");\n        }\n"
  }
  return "$text      }\n"
}

# Pin groups of the model get the new timing groups in place of their own
# of the same kind against the master clock
proc merge_arcs {path groups comment} {
  set lines [split [read_text $path] \n]
  set result {}
  set pin ""
  set body {}
  foreach line $lines {
    if {[regexp {^    pin\("(.*)"\) \{$} $line -> name]} {
      set pin $name
      set body [list $line]
      continue
    }
    if {$pin eq ""} {
      if {[regexp {^  comment\s+:} $line]} {
        set line "  comment                        : \"$comment\";"
      }
      lappend result $line
      continue
    }
    if {$line ne "    \}"} {
      lappend body $line
      continue
    }

    # Pin group complete
    if {[dict exists $groups $pin]} {
      set new [dict get $groups $pin]
      set kept {}
      set timing {}
      foreach entry [lrange $body 1 end] {
        if {$timing eq "" && $entry eq "      timing() \{"} {
          set timing [list $entry]
          continue
        }
        if {$timing eq ""} {
          lappend kept $entry
          continue
        }
        lappend timing $entry
        if {$entry eq "      \}"} {
          set group [join $timing \n]
          regexp {timing_type : (\S+);} $group -> type
          if {![string match "*related_pin : \"$::divided_master\";*" $group]
              || ![string match "*timing_type : $type;*" $new]} {
            lappend kept {*}$timing
          }
          set timing {}
        }
      }
      set body [concat [lrange $body 0 0] $kept [split [string trimright $new \n] \n]]
      dict unset groups $pin
    }
    lappend result {*}$body $line
    set pin ""
  }
  if {[dict size $groups]} {
    error "$path has no pin groups for [dict keys $groups]"
  }
  write_text $path [join $result \n]
}

proc add_load_template {path loads} {
  set text [read_text $path]
  set template "  lu_table_template(divided_clock_load) \{\n    variable_1 : total_output_net_capacitance;\n"
  append template "    index_1(\"[join $loads {, }]\");\n  \}\n"
  if {![regsub {\n  type \(} $text "\n$template  type (" text]} {
    error "$path has no bus types to place the load template before"
  }
  write_text $path $text
}

# The model writer lists the supply ports as plain inputs, so they become
# supply pins at the library's nominal voltage
proc supply_pins {path} {
  set text [read_text $path]
  if {![regexp {\n  nom_voltage\s+: ([0-9.]+);} $text -> voltage]} {
    error "$path has no nominal voltage"
  }
  set maps {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set level [expr {$type eq "POWER" ? $voltage : 0.0}]
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    append maps "  voltage_map ($name, $level);\n"
    set group "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }\n"
    if {![regsub "    pin\\(\"$name\"\\) \\{\n\[^\}\]*\n    \\}\n" $text $group text]} {
      error "$path has no plain pin $name"
    }
  }
  regsub {(\n  nom_voltage\s+: [0-9.]+;\n)} $text "\\1$maps" text
  write_text $path $text
}

# Signal ports of a model, bit by bit, and the count of arcs on each
proc model_cell {library} {
  set found [sta::find_liberty $library]
  if {$found eq "NULL"} {
    error "no library $library read, so $library.lib names another"
  }
  set cell [$found find_liberty_cell $::design]
  if {$cell eq "NULL"} {
    error "$library has no cell $::design"
  }
  return $cell
}

proc model_ports {library} {
  set cell [model_cell $library]
  set ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend ports [[$members next] name]
      }
      $members finish
    } else {
      lappend ports [$port name]
    }
  }
  $iterator finish
  return $ports
}

proc model_arcs {library} {
  set cell [model_cell $library]
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    foreach port [list [$arc_set from] [$arc_set to]] {
      if {$port ne "NULL"} {
        dict incr arcs [$port name]
      }
    }
  }
  return $arcs
}

switch $step {
  layout {
    read_db $::env(VIEWS_ODB)
    set block [ord::get_db_block]

    # Abstract
    # The obstructions cover the whole die on every layer below the supply
    # pins, which are Metal1 to Metal5. TopMetal1 carries only the supply
    # straps, which are the pins, and TopMetal2 is the chip's.
    set die [$block getDieArea]
    if {[$die xMin] != 0 || [$die yMin] != 0} {
      error "the die does not start at the origin"
    }
    set supply_layers {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          set layer [[$shape getTechLayer] getName]
          if {$layer ni $supply_layers} {
            lappend supply_layers $layer
          }
        }
      }
    }
    if {![llength $supply_layers]} {
      error "the database has no supply pins"
    }
    set lef $out/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set text [read_text $lef]
    if {![regexp {\n  SIZE (\S+) BY (\S+) ;} $text -> width height]} {
      error "$lef has no SIZE"
    }
    if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
      error "$lef has no obstructions"
    }
    set obstruction "  OBS\n"
    foreach {-> layer} [regexp -all -inline {LAYER (\S+) ;} $obstructions] {
      if {$layer ni $supply_layers} {
        append obstruction "    LAYER $layer ;\n      RECT 0 0 $width $height ;\n"
      }
    }
    regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction  END\n" text
    write_text $lef $text
    puts "views: supply pins on $supply_layers, obstructions on [regexp -all -inline {Metal\d|TopMetal\d} $obstruction]"

    # Netlists without the filler cells
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
          }
        }
        if {!$signal_pins} {
          lappend physical_only [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $out/$design.v
    write_verilog -include_pwr_gnd -remove_cells $physical_only $out/${design}_power.v
  }

  parasitics {
    set corner [corner_setting]
    read_db $::env(VIEWS_ODB)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    set scale [dict get $capacitance_scale $corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $out/${design}_$corner.spef
  }

  timing {
    set corner [corner_setting]
    set mode [mode_setting]

    # Design at one corner
    # With several corners loaded, a divided clock takes the slow corner's
    # latency up to its divider, and the fast model would get slow delays.
    foreach lib [corner_libraries $corner] {
      read_liberty $lib
    }
    read_db $::env(VIEWS_ODB)

    # Parasitics
    set spef $out/${design}_$corner.spef
    read_spef $spef
    set annotation [annotation_faults]
    if {[llength $annotation]} {
      error "$spef does not match $::env(VIEWS_ODB): [join $annotation {, }]"
    }

    # Constraints as sign-off reads them, after the tree, without the chip's part
    # The model is the block alone. write_timing_model counts a clock port's
    # driving cell into every arc, and a load set after the parasitics is not
    # timed until they are read again, so drivers, loads and derates are set
    # only after the model is written. The functional constraints hold
    # scan_en low only where SIGNOFF_MODE is set.
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    set sdc_lines [split [read_text [dict get $mode_sdc $mode]] \n]
    set outside {}
    set inside {}
    foreach line $sdc_lines {
      if {[regexp {^(set_driving_cell|set_load|set_timing_derate)\s} $line]} {
        lappend outside $line
      } else {
        lappend inside $line
      }
    }
    foreach command {set_driving_cell set_load set_timing_derate} {
      if {![llength [lsearch -all -regexp $outside "^$command"]]} {
        error "[dict get $mode_sdc $mode] has no $command"
      }
    }
    set channel [file tempfile block_sdc .sdc]
    puts $channel [join $inside \n]
    close $channel
    read_sdc $block_sdc
    file delete $block_sdc
    set_propagated_clock [all_clocks]
    # Path searches from the ports meet the pclk crossings, which have no
    # common period with the core clocks by design
    suppress_message STA 1010

    # Timing model
    set lib $out/${design}_${mode}_$corner.lib
    write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $lib

    # Ports on the divided clocks
    set divided_master [expr {$mode eq "func" ? "clk_f" : "scan_clk"}]
    set divided [divided_clocks $divided_master]
    set clocks [concat $divided_master [dict keys $divided]]
    set inputs {}
    set outputs {}
    set clock_sources {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
      }
    }
    if {[dict size $divided]} {
      foreach port [get_ports *] {
        if {[get_full_name $port] in $clock_sources} {
          continue
        }
        if {[get_property $port direction] eq "input"} {
          set margins [input_margins $port $clocks]
          foreach clock [dict get $margins clocks] {
            if {[dict exists $divided $clock]} {
              dict set inputs [get_full_name $port] $margins
            }
          }
        } elseif {[llength [output_delays $port [dict keys $divided]]]} {
          lappend outputs $port
        }
      }
    }

    # Output tables over the load axis of the model's own template. As in the
    # model writer's tables, the axis is the whole net's capacitance, the
    # pin's own capacitance in the model (the wire and pins inside) included,
    # and the chip adds its load to that. Each load needs the parasitics read
    # again.
    set loads {}
    if {[llength $outputs]} {
      set text [read_text $lib]
      if {![regexp {lu_table_template\(template_1\) \{\s+variable_1 : total_output_net_capacitance;\s+index_1\("([^"]+)"\)} \
          $text -> axis]} {
        error "$lib has no load template"
      }
      set loads [regexp -all -inline {[0-9.]+} $axis]
      set pin_capacitance {}
      foreach port $outputs {
        set name [get_full_name $port]
        set pattern "\n    pin\\(\"[string map {[ \\[ ] \\]} $name]\"\\) .\n\\s+direction : output;\n\\s+capacitance : (\[0-9.\]+);"
        if {![regexp $pattern $text -> capacitance]} {
          error "$lib has no capacitance for $name"
        }
        dict set pin_capacitance $name $capacitance
      }
      set tables {}
      foreach load $loads {
        foreach port $outputs {
          set_load [expr {max($load - [dict get $pin_capacitance [get_full_name $port]], 0.0)}] $port
        }
        read_spef $spef
        foreach port $outputs {
          set delays [output_delays $port $clocks]
          foreach key {rise fall} {
            if {[dict exists $delays $key]} {
              dict lappend tables [get_full_name $port] $key [seconds_to_ns [dict get $delays $key]] \
                ${key}_slew [format %.5f [dict get $delays ${key}_slew]]
            }
          }
        }
      }
    }

    # Liberty with the divided-clock arcs
    set groups {}
    dict for {name margins} $inputs {
      dict set groups $name "[constraint_group setup_rising $margins][constraint_group hold_rising $margins]"
    }
    foreach port $outputs {
      set name [get_full_name $port]
      set table {}
      foreach {key value} [dict get $tables $name] {
        dict lappend table $key $value
      }
      dict set groups $name [delay_group $loads $table]
    }
    set comment ""
    if {[dict size $divided]} {
      set edges {}
      dict for {clock ratio} $divided {
        lappend edges "$clock every [dict get {2 second 4 fourth} $ratio]"
      }
      set comment "Arcs of the ports on [join [dict keys $divided] { and }] refer to the $divided_master rising edges\
        on which their clock rises ([join $edges {, }] $divided_master rising edge)."
    }
    if {[llength $outputs]} {
      add_load_template $lib $loads
    }
    merge_arcs $lib $groups $comment
    supply_pins $lib
    if {[dict size $divided]} {
      puts "views: $divided_master arcs for [dict size $inputs] inputs and [llength $outputs] outputs on [dict keys $divided]"
    } else {
      puts "views: no divided clock in the $mode mode"
    }

    # Constraints with the chip's part
    foreach line $outside {
      eval $line
    }
    write_sdc -no_timestamp $out/${design}_${mode}_$corner.sdc
  }

  check_abstract {
    # LEF in OpenROAD
    read_lef [lindex $flow_lefs 0]
    read_lef $out/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "$out/$design.lef has no macro $design"
    }
    if {[$master getType] ne "BLOCK"} {
      fault "LEF class is [$master getType], not BLOCK"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set layers {}
      set sides {}
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          lappend layers [[$shape getTechLayer] getName]
          if {[$shape xMin] == 0} { lappend sides west }
          if {[$shape xMax] == $width} { lappend sides east }
          if {[$shape yMin] == 0} { lappend sides south }
          if {[$shape yMax] == $height} { lappend sides north }
        }
      }
      set layers [lsort -unique $layers]
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [llength [$mterm getMPins]]
        if {$layers ne "TopMetal1"} {
          fault "supply pin $name on $layers, not TopMetal1"
        }
        continue
      }
      dict set pins $name [string tolower [$mterm getIoType]]
      if {[string match bm_* $name]} {
        set side west
      } elseif {[string match lnk_* $name]} {
        set side east
      } else {
        set side south
      }
      if {$side ni $sides} {
        fault "pin $name is not on the $side edge (edges: [lsort -unique $sides])"
      }
      if {[llength $layers] != 1 || $layers ni {Metal2 Metal3}} {
        fault "pin $name on $layers"
      }
    }
    foreach supply {VDD VSS} {
      if {![dict exists $supplies $supply]} {
        fault "no supply pin $supply"
      }
    }
    set obstructed {}
    foreach shape [$master getObstructions] {
      set layer [[$shape getTechLayer] getName]
      if {[$shape xMin] != 0 || [$shape yMin] != 0 || [$shape xMax] != $width || [$shape yMax] != $height} {
        fault "obstruction on $layer does not cover the block"
      }
      lappend obstructed $layer
    }
    if {[lsort $obstructed] ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
      fault "obstructions on [lsort $obstructed], not Metal1 to Metal5"
    }
    puts "views: LEF [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um, [dict size $pins] signal pins, supplies $supplies"

    # Liberty in OpenROAD: the ports of every model against the LEF
    # The models all name one cell, and the reader matches the arcs of each
    # against the first as if they were corners of one library, which the
    # two modes are not.
    suppress_message STA 1111
    foreach mode $modes {
      foreach corner $corners {
        read_liberty $out/${design}_${mode}_$corner.lib
      }
    }
    foreach mode $modes {
      foreach corner $corners {
        set name ${design}_${mode}_$corner
        set ports [model_ports $name]
        if {[lsort $ports] ne [lsort [dict keys $pins]]} {
          fault "$name.lib ports differ from the LEF signal pins"
        }
        puts "views: $name.lib [llength $ports] ports"
      }
    }

    # Corners in order
    # Each corner's model comes from a session of its own, so the insertion
    # delay of the mode's main clock must fall from slow to fast.
    foreach {mode clock} {func clk_f shift scan_clk} {
      set previous ""
      foreach corner $corners {
        set name ${design}_${mode}_$corner
        set text [read_text $out/$name.lib]
        if {![regexp "\n    pin\\(\"$clock\"\\) \\{(.*?)\n    \\}" $text -> group]
            || ![regexp {timing_type : max_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([^"]+)"\)} $group -> value]} {
          fault "$name.lib has no $clock insertion delay"
          continue
        }
        if {$previous ne "" && $value >= $previous} {
          fault "$name.lib: $clock insertion $value ns is not below the previous corner's $previous ns"
        }
        puts "views: $name.lib $clock insertion $value ns"
        set previous $value
      }
    }
    faults_end "LEF and Liberty read-back"
  }

  check_netlist {
    set corner [corner_setting]
    set mode [mode_setting]

    # Netlist, SPEF and SDC in OpenROAD, as the chip's timing reads them
    foreach lef $flow_lefs {
      read_lef $lef
    }
    foreach lib [corner_libraries $corner] {
      read_liberty $lib
    }
    # The models name a cell like the design, so they are read before it is
    # linked
    foreach model_corner $corners {
      read_liberty $out/${design}_${mode}_$model_corner.lib
    }
    read_verilog $out/$design.v
    link_design $design
    read_spef $out/${design}_$corner.spef
    foreach text [annotation_faults] {
      fault "${design}_$corner.spef on $design.v: $text"
    }
    read_sdc $out/${design}_${mode}_$corner.sdc
    set expected [dict get {func {clk_f clk_h clk_q pclk} shift scan_clk} $mode]
    set defined [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {$defined ne [lsort $expected]} {
      fault "${design}_${mode}_$corner.sdc defines $defined, not $expected"
    }
    set_propagated_clock [all_clocks]
    set worst [sta::worst_slack_cmd max]
    puts "views: $design.v with ${design}_$corner.spef and ${design}_${mode}_$corner.sdc, worst setup slack [seconds_to_ns $worst] ns"

    # Liberty in OpenROAD: an arc on every port that carries a signal
    # The mode's constant inputs, the clock inputs that it leaves unused and
    # the inputs that drive nothing have none.
    set exempt {}
    set sdc [read_text $out/${design}_${mode}_$corner.sdc]
    foreach {-> name} [regexp -all -inline {set_case_analysis \d+ \[get_ports \{?([^\]\}]+)\}?\]} $sdc] {
      dict set exempt $name constant
    }
    set clock_sources {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
      }
    }
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set net [get_nets -quiet $name]
      if {[get_property $port direction] eq "input"
          && ($net eq "" || ![llength [get_pins -quiet -of_objects $net]])} {
        dict set exempt $name unused
      }
    }
    foreach name {clk_f pclk scan_clk} {
      if {$name ni $clock_sources} {
        dict set exempt $name "unused clock"
      }
    }
    foreach model_corner $corners {
      set library ${design}_${mode}_$model_corner
      set arcs [model_arcs $library]
      set missing {}
      foreach name [model_ports $library] {
        if {![dict exists $exempt $name] && ![dict exists $arcs $name]} {
          lappend missing $name
        }
      }
      if {[llength $missing]} {
        fault "$library.lib: no arc on [llength $missing] ports: [lrange $missing 0 9]"
      } else {
        puts "views: $library.lib arcs on every port but [lsort [dict keys $exempt]]"
      }
    }
    faults_end "netlist and Liberty read-back"
  }

  default {
    error "VIEWS_STEP is $step, not layout, parasitics, timing, check_abstract or check_netlist"
  }
}
