# Hold repair after the clock tree, one corner a session
#
#   HOLD_MODE=func|shift HOLD_CORNER=slow|fast HOLD_INPUT=<odb> HOLD_OUTPUT=<odb> \
#     HOLD_SLACK_MARGIN=<ns> openroad -threads N -exit -no_init flow/hold_repair.tcl
#
# With both corners in one session a divided clock takes the slow corner's
# latency up to its divider at the fast corner too, so a two-corner hold
# repair delays paths into clk_h and clk_q that sign-off, one corner at a
# time, finds met. Here only the named corner's views are loaded, so each
# divided clock carries that corner's own latency. The repair keeps setup at
# this corner; setup at the other is repaired after global routing.
#
# In shift every register runs on scan_clk through its own tree, so a path
# from one tree to another, such as a synchronizer's first stage, has a hold
# check there that the functional mode does not have. A session in the shift
# constraints repairs those before routing, rather than in the ECO.

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(HOLD_CORNER)
set libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_lib_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_lib_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]]
if {![dict exists $libs $corner]} {
  error "hold_repair: unknown corner '$corner'"
}
define_corners $corner
foreach lib [dict get $libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $::env(HOLD_INPUT)
# The platform's cells that repair must not use
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
source $platform_dir/setRC.tcl

# The flow's constraints of the mode, with the tree built; in func scan_en
# stays free, so that the shift paths get their hold repair too
set ::clock_tree_built 1
set sdc_files [dict create func judith_bsf.sdc shift judith_bsf_shift.sdc]
set mode $::env(HOLD_MODE)
if {![dict exists $sdc_files $mode]} {
  error "hold_repair: unknown mode '$mode'"
}
read_sdc $flow_dir/[dict get $sdc_files $mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "hold_repair: $mode mode, corner $corner before"
report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "hold_repair: $mode mode, corner $corner after"
report_worst_slack -min
report_worst_slack -max
report_tns -min
write_db $::env(HOLD_OUTPUT)
