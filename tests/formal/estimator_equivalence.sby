# Estimator of release r11 against the current one: sby -f tests/formal/estimator_equivalence.sby from the
# repository root. The task wrong_partner must fail, since it compares the tracking word's sign with a rail bit.
# tests/cases/bsf_estimator_r11.sv is written by tests/formal/make_estimator_r11.sh.

[tasks]
proof
wrong_partner

[options]
proof: mode prove
wrong_partner: mode bmc
wrong_partner: depth 8
wrong_partner: expect fail

# Signal correspondence merges the register pairs by induction before the search. Without it, smtbmc's
# induction step had to match the two copies of each gain and row multiplier bit by bit and did not finish
# in 30 minutes.
[engines]
proof: abc scorr; pdr
wrong_partner: abc scorr; bmc3

# Signal correspondence starts from the initial state, so every register starts at zero. Every register of
# both estimators is reset asynchronously in the first cycle, so its initial contents never show.
[script]
proof: read_slang bsf_pkg.sv bsf_estimator.sv bsf_estimator_r11.sv estimator_equivalence.sv --top estimator_equivalence_env
wrong_partner: read_slang -D WRONG_PARTNER bsf_pkg.sv bsf_estimator.sv bsf_estimator_r11.sv estimator_equivalence.sv --top estimator_equivalence_env
prep -top estimator_equivalence_env
setundef -zero -init

[files]
rtl/bsf_pkg.sv
rtl/bsf_estimator.sv
tests/cases/bsf_estimator_r11.sv
tests/formal/estimator_equivalence.sv
