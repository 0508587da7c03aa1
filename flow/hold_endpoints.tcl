# Hold slack of each endpoint at the fast corner alone, for an ECO round
#
#   ECO_MODE=func|setup ECO_INPUT=<odb> ECO_SPEF_FAST=<spef> HOLD_ENDPOINTS=<file> \
#     openroad -exit -no_init flow/hold_endpoints.tcl
#
# With both corners in one session a divided clock takes the slow corner's
# latency up to its divider at the fast corner too, so an ECO round, which
# needs both corners for its setup repair, sees hold misses into clk_h and
# clk_q that sign-off, one corner at a time, finds met. This session loads
# the fast corner alone, with sign-off's extraction, and writes every
# endpoint whose hold slack lies under 0.5 ns, one "pin slack" line each.
# The round then leaves out of its hold repair the endpoints that this list
# shows met.

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners fast
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_lib_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
read_db $::env(ECO_INPUT)

# The round's constraints, as eco.tcl reads them
set mode $::env(ECO_MODE)
if {$mode ni {func setup}} {
  error "hold_endpoints: no list for mode '$mode'"
}
set ::clock_tree_built 1
if {$mode eq "setup"} {
  set ::env(SIGNOFF_MODE) func
}
read_sdc $flow_dir/judith_bsf.sdc
set_propagated_clock [all_clocks]
read_spef -corner fast $::env(ECO_SPEF_FAST)

set out [open $::env(HOLD_ENDPOINTS) w]
set count 0
foreach path_end [find_timing_paths -path_delay min -slack_max 0.5 -group_path_count 1000000 -endpoint_path_count 1] {
  puts $out [format "%s %.4f" [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}]]
  incr count
}
close $out
puts "hold_endpoints: $count endpoints under 0.5 ns of hold slack at the fast corner alone"
report_worst_slack -min
