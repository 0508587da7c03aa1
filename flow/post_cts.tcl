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
detailed_placement
check_placement -verbose
