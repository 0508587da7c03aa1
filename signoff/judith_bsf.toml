# Release 4.0: a full implementation of the current RTL at the 200 MHz speed
# grade, synthesis to the ECO's routed database. The ports, pins, their order
# and the outline are release 3.1's, which kept release 3.0's: the start is
# release 3.0's final database, rebuilt by `make start` from commit d75052e.
include = ["signoff/judith_bsf.limits.toml", "signoff/judith_bsf.power.toml", "signoff/judith_bsf.common.toml",
           "signoff/judith_bsf.grade.toml"]

# The signed-off database is the ECO's; the flow's own routed database is
# judged with -D run=build/flow/results/ihp-sg13g2/judith_bsf/base. The grade
# is the clk_f period in ns; -D clk_f_period=5.682 times a database at the
# 176 MHz grade.
[vars]
run = "build/flow/results/ihp-sg13g2/judith_bsf/eco"
start = "build/start/d75052e/build/flow/results/ihp-sg13g2/judith_bsf/eco/6_final.odb"
clk_f_period = "5.000"

[[mode]]
name = "func"
sdc = ["flow/judith_bsf.sdc"]
vars = { CLK_F_PERIOD = "$clk_f_period" }

[[mode]]
name = "shift"
sdc = ["flow/judith_bsf_shift.sdc"]

[files]
synth = "$run/1_2_yosys.v"
odb = "$run/6_final.odb"
gds = "$run/6_final.gds"

[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.1 is in chip integration at the 176 MHz grade, and release 4.0 takes its place on the chip: the same ports, pin shapes and order and the same outline, with placement, clock trees and routing made again for the 200 MHz grade"
