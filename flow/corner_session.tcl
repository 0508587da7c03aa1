# Database, views and constraints of a timing session

set ::corner_session_dir [file dirname [file normalize [info script]]]

# Each divided clock carries its own corner's latency only with that corner
# alone in the session. With both corners loaded it takes the slow corner's
# latency up to its divider at the fast corner too, so hold is judged one
# corner a session, as sign-off does. The mode is func or shift; a caller
# that sets SIGNOFF_MODE gets sign-off's functional constraints, with
# scan_en held low. SPEF_FILES pairs each corner with its extraction, and
# without it parasitics are estimated from placement. SDC_FILE, if given,
# takes the place of the mode's constraints.
proc ::read_corner_design {corners database mode {spef_files {}} {sdc_file {}}} {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set libraries [dict create \
    slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      $sram_lib_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib] \
    fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $sram_lib_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]]
  set sdc_files [dict create func judith_bsf.sdc shift judith_bsf_shift.sdc]
  foreach corner $corners {
    if {![dict exists $libraries $corner]} {
      error "read_corner_design: unknown corner '$corner'"
    }
  }
  if {![dict exists $sdc_files $mode]} {
    error "read_corner_design: unknown mode '$mode'"
  }

  define_corners {*}$corners
  foreach corner $corners {
    foreach library [dict get $libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
  read_db $database
  # The platform's cells that repair must not use
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
  source $platform_dir/setRC.tcl
  source $::corner_session_dir/clock_rc.tcl

  # Constraints with the tree built
  # Port delays count from the mean clock arrival that the SDC takes as it
  # is read, so the extraction comes first. It is read again after the SDC,
  # whose port loads are timed right only then. With the SDC first, hold at
  # the fast corner alone on the stage inputs read 0.103 ns against
  # sign-off's 0.083 ns (r11 database after the ECO's shift round).
  set ::clock_tree_built 1
  dict for {corner spef} $spef_files {
    read_spef -corner $corner $spef
  }
  read_sdc [expr {$sdc_file ne "" ? $sdc_file : "$::corner_session_dir/[dict get $sdc_files $mode]"}]
  set_propagated_clock [all_clocks]
  if {[dict size $spef_files] == 0} {
    estimate_parasitics -placement
  }
  dict for {corner spef} $spef_files {
    read_spef -corner $corner $spef
  }
}
