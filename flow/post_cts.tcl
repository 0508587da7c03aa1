# Insertion padding and timing repair against the built tree

set_propagated_clock [all_clocks]
source $::env(BSF_FLOW)/clock_repair.tcl
::rename_clashing_nets
::feed_clock_gates
::split_clock_fanout 8
source $::env(BSF_FLOW)/clock_insertion.tcl

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair. SDC_FILE is not kept in this stage.
set ::clock_tree_built 1
source $::env(BSF_SDC)
set_propagated_clock [all_clocks]
::estimate_clock_parasitics

# Setup only: hold is repaired after this stage one corner a session
# (hold_repair.tcl), where each divided clock has its own corner's latency
repair_timing_helper -setup

# phase_sync has 1.729 ns of the 5 ns clk_f period inside the block, and in
# the shift mode its register's D input needs a little hold delay at the fast
# corner (-0.067 ns in trial t2). Hold repair met it with an
# sg13g2_dlygate4sd3_1 (0.29 ns fast, 0.66 ns slow), which left functional
# setup 0.241 ns short (t2; r26: 0.257 ns). A fixed sg13g2_dlygate4sd2_1
# (about 0.16 ns fast and 0.36 ns slow at its load) ahead of the register
# covers the hold, and dont_touch keeps repair from removing it.
set sampler ""
foreach cell [get_cells -hierarchical *] {
  if {[regexp {^u_clock/phase_sync_sampled} [get_full_name $cell]]} {
    set sampler $cell
  }
}
if {$sampler eq ""} {
  error "post_cts: no phase_sync register in u_clock"
}
set sampler_d [get_pins -of_objects $sampler -filter "lib_pin_name == D"]
set sampler_net [get_nets -of_objects $sampler_d]
set sampler_box [[sta::sta_to_db_inst $sampler] getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -net [get_full_name $sampler_net] -load_pins $sampler_d \
  -location [list [expr {double([$sampler_box xMin]) / $dbu}] [expr {double([$sampler_box yMin]) / $dbu}]] \
  -buffer_name phase_sync_hold
set hold_cells {}
foreach cell [get_cells -hierarchical *] {
  if {[regexp {(^|/)phase_sync_hold[0-9]*$} [get_full_name $cell]]} {
    lappend hold_cells $cell
  }
}
if {[llength $hold_cells] != 1} {
  error "post_cts: [llength $hold_cells] phase_sync hold cells, not 1"
}
set_dont_touch $hold_cells
detailed_placement
check_placement -verbose
