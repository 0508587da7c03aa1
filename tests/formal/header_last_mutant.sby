# Mutant "u_buffer.header_last inverted" changes no output: sby -f tests/formal/header_last_mutant.sby
# from the repository root. The task free_enable must fail, since the proof rests on the enable rule.

[tasks]
proof
free_enable

[options]
proof: mode prove
proof: depth 12
free_enable: mode bmc
free_enable: depth 272
free_enable: expect fail

[engines]
smtbmc yices

[script]
proof: read_slang bsf_pkg.sv bsf_stripe_buffer.sv header_last_mutant.sv --top header_last_mutant_env
free_enable: read_slang -D FREE_ENABLE bsf_pkg.sv bsf_stripe_buffer.sv header_last_mutant.sv --top header_last_mutant_env
prep -top header_last_mutant_env

[files]
rtl/bsf_pkg.sv
rtl/bsf_stripe_buffer.sv
tests/formal/header_last_mutant.sv
