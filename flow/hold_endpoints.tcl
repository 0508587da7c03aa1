# Hold slack of each endpoint at the fast corner alone, for the ECO's last round
#
#   ECO_MODE=setup ECO_INPUT=<odb> ECO_SPEF_FAST=<spef> HOLD_ENDPOINTS=<file> \
#     openroad -exit -no_init flow/hold_endpoints.tcl
#
# The last round repairs setup with both corners loaded, where a divided
# clock takes the slow corner's latency up to its divider at the fast corner
# too. Before it removes a hold buffer from a path that misses setup, it
# looks up the hold slack of the endpoints behind the buffer in this list,
# taken with the fast corner alone and sign-off's extraction. Every endpoint
# under 0.5 ns of hold slack gets one "pin slack" line.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corner_session.tcl

# The round's constraints, as sign-off reads them
set mode $::env(ECO_MODE)
if {$mode ne "setup"} {
  error "hold_endpoints: no list for mode '$mode'"
}
set ::env(SIGNOFF_MODE) func
::read_corner_design fast $::env(ECO_INPUT) func [dict create fast $::env(ECO_SPEF_FAST)]

set out [open $::env(HOLD_ENDPOINTS) w]
set count 0
foreach path_end [find_timing_paths -path_delay min -slack_max 0.5 -group_path_count 1000000 -endpoint_path_count 1] {
  puts $out [format "%s %.4f" [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}]]
  incr count
}
close $out
puts "hold_endpoints: $count endpoints under 0.5 ns of hold slack at the fast corner alone"
report_worst_slack -min
