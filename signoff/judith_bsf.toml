include = "signoff/judith_bsf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/judith_bsf/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/judith_bsf/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/judith_bsf/base/6_final.gds"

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
