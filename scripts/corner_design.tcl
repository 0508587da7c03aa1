# Settings and corner libraries shared by the scripts that time the routed database

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Standard-cell and SRAM Liberty of a corner, named in full or by its first word
proc corner_libraries {corner} {
  # The platform's copy of the cell Liberty, as the flow and sign-off read it;
  # the kit's newer copy times clock paths about 1.2% later (r19: 0.041 ns on clk_h)
  set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set sram RM_IHPSG13_2P_512x32_c2_bm_bist
  set libraries [dict create \
    slow_1p08V_125C [list $cell_dir/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/${sram}_slow_1p08V_125C.lib] \
    typ_1p20V_25C [list $cell_dir/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/${sram}_typ_1p20V_25C.lib] \
    fast_1p32V_m40C [list $cell_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/${sram}_fast_1p32V_m55C.lib]]
  dict for {name files} $libraries {
    if {$corner eq $name || $corner eq [lindex [split $name _] 0]} {
      return $files
    }
  }
  error "corner $corner is not one of [dict keys $libraries]"
}
