# SDF of the routed database at one corner, from its extracted parasitics
#
#   SDF_ODB=6_final.odb SDF_SPEF=slow.spef SDF_CORNER=slow SDF_OUTPUT=slow.sdf \
#     openroad -exit -no_init scripts/write_sdf.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file dirname [file dirname [file normalize [info script]]]]
set corner [setting SDF_CORNER slow]

# Design at one corner
set corner_libs [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib} \
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib}]
if {![dict exists $corner_libs $corner]} {
  puts "ERROR: SDF_CORNER is $corner, not slow or fast"
  exit 2
}
foreach name {SDF_ODB SDF_SPEF SDF_OUTPUT} {
  if {[setting $name ""] eq ""} {
    puts "ERROR: $name is not set"
    exit 2
  }
}
lassign [dict get $corner_libs $corner] cell_lib sram_lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/$cell_lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram_lib
read_db $::env(SDF_ODB)

# Functional constraints as sign-off reads them, with scan_en held low.
# Clock slews follow the tree only with propagated clocks, and the input
# drivers come from the constraints.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc [setting SDF_SDC $root/flow/judith_bsf.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(SDF_SPEF)

# Wiring of another database leaves nets partly annotated
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found 0 partially unannotated} $annotation]} {
  puts "ERROR: $::env(SDF_SPEF) does not match $::env(SDF_ODB): $annotation"
  exit 1
}

write_sdf -divider / -digits 4 -no_timestamp $::env(SDF_OUTPUT)
puts "SDF of the $corner corner written to $::env(SDF_OUTPUT)"
