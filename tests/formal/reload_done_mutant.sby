# Mutant "u_config.reload_done never reset" changes no output. From the repository root:
#   tests/formal/make_reload_done_mutant.sh DIR/bsf_config_port_mutant.sv
#   RELOAD_DONE_MUTANT=DIR/bsf_config_port_mutant.sv sby -f tests/formal/reload_done_mutant.sby
# The tasks control and outputs together are the proof. The tasks difference and separate_resets must fail:
# the mutant's reload_done does reach the register file, and with a reset of its own on the pclk side of
# the handshake an output changes. The kit cells are the bench's functional models.

[tasks]
control
outputs
difference
separate_resets

[options]
multiclock on
control: mode prove
outputs: mode prove
outputs: depth 3
difference: mode bmc
difference: depth 30
difference: expect fail
separate_resets: mode bmc
separate_resets: depth 30
separate_resets: expect fail

# The control registers need an invariant over the handshake, which pdr finds. With them assumed, the
# register pairs are 3-inductive, where pdr took two minutes to learn them bit by bit.
[engines]
control: abc pdr
outputs: smtbmc yices
difference: abc bmc3
separate_resets: abc bmc3

# Every register and latch starts at zero in both copies
[script]
control: read_slang -D CONTROL bsf_pkg.sv kit_cells.sv bsf_reset_sync.sv bsf_clear_sync.sv bsf_sync2.sv bsf_clock_gate.sv bsf_apb_regs.sv bsf_config_port.sv bsf_config_port_mutant.sv reload_done_mutant.sv --top reload_done_mutant_env
outputs: read_slang bsf_pkg.sv kit_cells.sv bsf_reset_sync.sv bsf_clear_sync.sv bsf_sync2.sv bsf_clock_gate.sv bsf_apb_regs.sv bsf_config_port.sv bsf_config_port_mutant.sv reload_done_mutant.sv --top reload_done_mutant_env
difference: read_slang -D DIFFERENCE bsf_pkg.sv kit_cells.sv bsf_reset_sync.sv bsf_clear_sync.sv bsf_sync2.sv bsf_clock_gate.sv bsf_apb_regs.sv bsf_config_port.sv bsf_config_port_mutant.sv reload_done_mutant.sv --top reload_done_mutant_env
separate_resets: read_slang -D SEPARATE_RESETS bsf_pkg.sv kit_cells.sv bsf_reset_sync.sv bsf_clear_sync.sv bsf_sync2.sv bsf_clock_gate.sv bsf_apb_regs.sv bsf_config_port.sv bsf_config_port_mutant.sv reload_done_mutant.sv --top reload_done_mutant_env
prep -top reload_done_mutant_env
# The clock gates' latches become registers here, so that they start at zero too
clk2fflogic
setundef -zero -init

[files]
rtl/bsf_pkg.sv
tests/skew_depth/kit_cells.sv
rtl/bsf_reset_sync.sv
rtl/bsf_clear_sync.sv
rtl/bsf_sync2.sv
rtl/bsf_clock_gate.sv
rtl/bsf_apb_regs.sv
rtl/bsf_config_port.sv
bsf_config_port_mutant.sv $RELOAD_DONE_MUTANT
tests/formal/reload_done_mutant.sv
