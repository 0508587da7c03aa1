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
source $flow_dir/corner_session.tcl

# The flow's constraints of the mode; in func scan_en stays free, so that the
# shift paths get their hold repair too
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
::read_corner_design [list $corner] $::env(HOLD_INPUT) $mode
# Clock wires by the tree stage's classes. At the tree builder's single value
# the gate feeds came out slow, and r24's fast session delayed 118 paths into
# the packer capture registers that its routed trees meet without delay.
::estimate_clock_parasitics

puts "hold_repair: $mode mode, corner $corner before"
report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
::estimate_clock_parasitics
puts "hold_repair: $mode mode, corner $corner after"
report_worst_slack -min
report_worst_slack -max
report_tns -min
write_db $::env(HOLD_OUTPUT)
