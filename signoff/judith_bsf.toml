# A full implementation of the current RTL, synthesis to the ECO's routed
# database. Release 3.0 was signed off with this configuration at d75052e.
include = ["signoff/judith_bsf.limits.toml", "signoff/judith_bsf.power.toml", "signoff/judith_bsf.common.toml"]

# The signed-off database is the ECO's; the flow's own routed database is
# judged with -D run=build/flow/results/ihp-sg13g2/judith_bsf/base
[vars]
run = "build/flow/results/ihp-sg13g2/judith_bsf/eco"

[files]
synth = "$run/1_2_yosys.v"
odb = "$run/6_final.odb"
gds = "$run/6_final.gds"
