# Release 3.1: functional ECO 1 of release 3.0 (no APB transfer completes
# while presetn is low). The start is release 3.0's final database, rebuilt by
# `make start` from commit d75052e; the patch (eco/eco1/) adds one cell to it.
# Its netlist is proved against the corrected RTL's synthesized netlist.
include = ["signoff/judith_bsf.limits.toml", "signoff/judith_bsf.power.toml", "signoff/judith_bsf.common.toml"]

[vars]
run = "build/flow/results/ihp-sg13g2/judith_bsf/eco1"
start = "build/start/d75052e/build/flow/results/ihp-sg13g2/judith_bsf/eco/6_final.odb"

# Release 3.1 is the 176 MHz grade
[[mode]]
name = "func"
sdc = ["flow/judith_bsf.sdc"]
vars = { CLK_F_PERIOD = "5.682" }

[[mode]]
name = "shift"
sdc = ["flow/judith_bsf_shift.sdc"]

[files]
synth = "$run/1_2_yosys.v"
odb = "$run/6_final.odb"
gds = "$run/6_final.gds"

[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 3.0 is in chip integration: its ports, pins, outline, placement and clock trees stay, and the patch only adds one cell on the sites of two fillers (eco/eco1/plan.tcl), which the placement item does not count as start cells"

# The patch's own targets (Judith-BSF specification, section Functional ECO 1)
[[goal]]
figure = "cells_added"
min = 1
max = 1

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3
