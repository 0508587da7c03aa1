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
