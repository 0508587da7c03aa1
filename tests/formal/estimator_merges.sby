# Estimator bits that synthesis merges: sby -f tests/formal/estimator_merges.sby from the repository root.
# The tasks wide_anchor and wide_track must fail, since anchor[9] and dfl_track[15] do change.

[tasks]
proof
wide_anchor
wide_track

[options]
proof: mode prove
proof: depth 4
wide_anchor: mode bmc
wide_anchor: depth 264
wide_anchor: expect fail
wide_track: mode bmc
wide_track: depth 12
wide_track: expect fail

[engines]
proof: smtbmc yices
wide_track: smtbmc yices
# The first re-anchor comes 257 cycles into the stripe, which bmc3 reaches in seconds and smtbmc in minutes
wide_anchor: abc bmc3

[script]
proof: read_slang bsf_pkg.sv bsf_estimator.sv estimator_merges.sv --top estimator_merges_env
wide_anchor: read_slang -D WIDE_ANCHOR bsf_pkg.sv bsf_estimator.sv estimator_merges.sv --top estimator_merges_env
wide_track: read_slang -D WIDE_TRACK bsf_pkg.sv bsf_estimator.sv estimator_merges.sv --top estimator_merges_env
prep -top estimator_merges_env

[files]
rtl/bsf_pkg.sv
rtl/bsf_estimator.sv
tests/formal/estimator_merges.sv
