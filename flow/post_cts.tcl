# Timing repair against the built tree

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair. SDC_FILE is not kept in this stage.
set ::clock_tree_built 1
source $::env(BSF_SDC)

repair_timing_helper
detailed_placement
check_placement -verbose
