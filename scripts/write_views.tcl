# Hand-off views of a routed Judith-BSF database, one step a session
#
#   VIEWS_STEP=layout VIEWS_ODB=6_final.odb VIEWS_OUT=build/views openroad -exit -no_init scripts/write_views.tcl
#   VIEWS_STEP=parasitics VIEWS_CORNER=slow_1p08V_125C ...
#   VIEWS_STEP=timing VIEWS_MODE=func VIEWS_CORNER=slow_1p08V_125C ...

set root [file dirname [file dirname [file normalize [info script]]]]
set step $::env(VIEWS_STEP)
set out $::env(VIEWS_OUT)
set design judith_bsf

source $root/scripts/corner_design.tcl

# The kit's extraction rules are nominal. The slow corner takes 12% more
# wire capacitance and the fast corner 12% less, as the sign-off extraction
# does.
set capacitance_scale [dict create slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88]

set mode_sdc [dict create func $root/flow/judith_bsf.sdc shift $root/flow/judith_bsf_shift.sdc]

proc corner_setting {} {
  set corner $::env(VIEWS_CORNER)
  if {![dict exists $::capacitance_scale $corner]} {
    error "VIEWS_CORNER is $corner, not one of [dict keys $::capacitance_scale]"
  }
  return $corner
}

switch $step {
  layout {
    read_db $::env(VIEWS_ODB)

    # Abstract
    # Every layer that the block uses is blocked whole, which leaves
    # TopMetal2 to the chip.
    write_abstract_lef -bloat_occupied_layers $out/$design.lef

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
    set mode $::env(VIEWS_MODE)
    if {![dict exists $mode_sdc $mode]} {
      error "VIEWS_MODE is $mode, not one of [dict keys $mode_sdc]"
    }

    # Design at one corner
    # With several corners loaded, a divided clock takes the slow corner's
    # latency up to its divider, and the fast model would get slow delays.
    foreach lib [corner_libraries $corner] {
      read_liberty $lib
    }
    read_db $::env(VIEWS_ODB)

    # Parasitics
    # Wiring of another database leaves nets partly annotated.
    set spef $out/${design}_$corner.spef
    read_spef $spef
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found 0 partially unannotated} $annotation]} {
      error "$spef does not match $::env(VIEWS_ODB): $annotation"
    }

    # Constraints as sign-off reads them, after the tree, without the drivers
    # write_timing_model counts a clock port's driving cell into every arc,
    # and the chip adds its own driver, so the drivers are set only after the
    # model is written. The functional constraints hold scan_en low only
    # where SIGNOFF_MODE is set.
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    set channel [open [dict get $mode_sdc $mode]]
    set lines [split [read $channel] \n]
    close $channel
    set drivers [lsearch -all -inline $lines set_driving_cell*]
    if {![llength $drivers]} {
      error "[dict get $mode_sdc $mode] sets no driving cell"
    }
    set channel [file tempfile undriven_sdc .sdc]
    puts $channel [join [lsearch -all -inline -not $lines set_driving_cell*] \n]
    close $channel
    read_sdc $undriven_sdc
    file delete $undriven_sdc
    set_propagated_clock [all_clocks]

    # Timing model
    write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
      $out/${design}_${mode}_$corner.lib

    # Constraints
    foreach line $drivers {
      eval $line
    }
    write_sdc -no_timestamp $out/${design}_${mode}_$corner.sdc
  }

  default {
    error "VIEWS_STEP is $step, not layout, parasitics or timing"
  }
}
