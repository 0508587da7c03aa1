include = "signoff/judith_bsf.limits.toml"
design = "design.json"

[vars]
run = "build/flow/results/ihp-sg13g2/judith_bsf/base"

[files]
synth = "$run/1_2_yosys.v"
odb = "$run/6_final.odb"
gds = "$run/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/judith_bsf.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/judith_bsf_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the phase_sync input postdates the locked budgets; it is timed like the link side of clk_f
[[timing.port]]
name = ["phase_sync"]
modes = ["func"]
input_ns = [0.0, 3.1]

# scan shift at 25 MHz: test control launches and captures within a fifth of the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# test control holds the scan ports still in the functional mode; a nominal 1 ns keeps them timed
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_latch_*"]
reason = "lockup latches join chain pieces of different clock trees"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "one reset synchronizer per domain, asynchronous assertion and synchronous release"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan mode every reset synchronizer is bypassed by its port, and test control holds both resets inactive while it shifts"
