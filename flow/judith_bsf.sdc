# Judith-BSF functional-mode constraints

# Speed grade: the clk_f period in ns (Judith-BSF specification, Speed
# grades), 5.000 for the 200 MHz grade unless CLK_F_PERIOD gives another
# (5.682 for the 176 MHz grade). Every period, bound and exception below is
# derived from it.
if {[info exists ::env(CLK_F_PERIOD)]} {
  set clk_f_period $::env(CLK_F_PERIOD)
} else {
  set clk_f_period 5.000
}
set clk_h_period [expr {2.0 * $clk_f_period}]
set clk_q_period [expr {4.0 * $clk_f_period}]
set pclk_period 20.000

# clk_f
create_clock -name clk_f -period $clk_f_period [get_ports clk_f]
# Setup uncertainties are the 176 MHz grade's 3% of its periods, which the
# 200 MHz grade keeps: the PLL jitter and unmodelled tree variation they
# cover do not shrink with the period
set_clock_uncertainty -setup 0.171 [get_clocks clk_f]
set_clock_uncertainty -hold 0.050 [get_clocks clk_f]

# clk_h and clk_q on the clock-mux outputs
set mux_h_out [get_pins -of_objects [get_cells -hierarchical *u_clock*u_mux_h*u_cell] -filter "direction == output"]
set mux_q_out [get_pins -of_objects [get_cells -hierarchical *u_clock*u_mux_q*u_cell] -filter "direction == output"]
# The divider flops toggle on clk_f, and each divided clock is declared on
# its clock-mux output, where its tree starts
create_generated_clock -name clk_h -source [get_ports clk_f] -divide_by 2 $mux_h_out
# clk_q rises only together with clk_h
create_generated_clock -name clk_q -source [get_ports clk_f] -divide_by 4 $mux_q_out
set_clock_uncertainty -setup 0.341 [get_clocks clk_h]
set_clock_uncertainty -hold 0.050 [get_clocks clk_h]
set_clock_uncertainty -setup 0.682 [get_clocks clk_q]
set_clock_uncertainty -hold 0.050 [get_clocks clk_q]

# pclk
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.600 [get_clocks pclk]
set_clock_uncertainty -hold 0.050 [get_clocks pclk]

# Test mode off: every clock mux selects its functional clock and every
# reset synchronizer drives its domain
set_case_analysis 0 [get_ports scan_mode]

# Scan enable low: the scan flops capture their functional inputs. The flow
# leaves it free, so that placement buffers its fanout and the scan paths keep
# their hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {bm_* pclk presetn apb_*}]
set_load 0.020 [get_ports {clk_f rst_n phase_sync scan_* stg_* dfl_* lnk_* irq}]
# bm_phase carries the load of the other phase outputs
set_load 0.020 [get_ports bm_phase]

# Flow sessions only: repair holds data transitions well inside the
# Liberty limit (2.5 ns at the slow corner), less its slew margin. Trial
# routing with the Liberty limit alone left long nets on weak buffers with
# edges of 1.5 to 2.7 ns, and every setup miss after routing passed one
# (worst -2.057 ns). Sign-off and the ECO rounds read the Liberty limit.
if {[info exists ::env(FLOW_MAX_SLEW)] && ![info exists ::env(SIGNOFF_MODE)]} {
  set_max_transition $::env(FLOW_MAX_SLEW) [current_design]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Bitmap
set bitmap_in [get_ports {bm_data[*] bm_valid}]
set_input_delay {*}[at_mean_arrival clk_h] -max 4.5 $bitmap_in
set_input_delay {*}[at_mean_arrival clk_h] -min 0.0 $bitmap_in
set_output_delay {*}[at_mean_arrival clk_h] -max 4.5 [get_ports bm_ready]
set_output_delay {*}[at_mean_arrival clk_h] -min 0.0 [get_ports bm_ready]

# Phase outputs and phase_sync
set phase_out [get_ports {bm_phase stg_phase dfl_phase}]
set_output_delay {*}[at_mean_arrival clk_f] -max 3.1 $phase_out
set_output_delay {*}[at_mean_arrival clk_f] -min 0.0 $phase_out
set_input_delay {*}[at_mean_arrival clk_f] -max 3.1 [get_ports phase_sync]
set_input_delay {*}[at_mean_arrival clk_f] -min 0.0 [get_ports phase_sync]

# Link
set link_out [get_ports {lnk_data[*] lnk_valid lnk_sof}]
set_output_delay {*}[at_mean_arrival clk_f] -max 3.1 $link_out
set_output_delay {*}[at_mean_arrival clk_f] -min 0.0 $link_out

# Stage and deflector
set stage_in [get_ports {stg_pos[*] stg_valid}]
set_input_delay {*}[at_mean_arrival clk_q] -max 11.4 $stage_in
set_input_delay {*}[at_mean_arrival clk_q] -min 0.0 $stage_in
set deflector_out [get_ports {dfl_track[*] dfl_valid}]
set_output_delay {*}[at_mean_arrival clk_q] -max 10.2 $deflector_out
set_output_delay {*}[at_mean_arrival clk_q] -min 0.0 $deflector_out

# APB and interrupt
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}[at_mean_arrival pclk] -max 8.0 $apb_in
set_input_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_in
set_output_delay {*}[at_mean_arrival pclk] -max 8.0 $apb_out
set_output_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_out

# Resets
# rst_n reaches only the clear pins of reset synchronizers, so its assertion
# is bounded by one clk_f period
set_max_delay $clk_f_period -ignore_clock_latency -from [get_ports rst_n]
# Release of rst_n is synchronized in each domain, so removal is not checked
set_false_path -hold -from [get_ports rst_n]
# presetn reaches only the clear pins of the pclk reset synchronizer, so its
# assertion is bounded by one pclk period. Through the synchronizer's clear it
# also blocks the start of a commit; how far ahead of a pclk edge it must fall
# for that edge to see it is reported by step 5 of functional ECO 1 (make eco1)
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
# Release of presetn is synchronized, so removal is not checked
set_false_path -hold -from [get_ports presetn]

# Configuration and status crossings
# pclk is asynchronous to the core. Each crossing is a synchronized request
# or acknowledge, a snapshot that holds still while the request passes two
# synchronizer flops, or a Gray-coded count, so its bits need only arrive
# within the shorter of the two periods and have no hold relation.
# pclk to clk_h, within one clk_h period, the shorter one
set_max_delay [expr {min($clk_h_period, $pclk_period)}] -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_h]
# pclk to clk_h, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_h]
# clk_h to pclk, within one clk_h period, the shorter one
set_max_delay [expr {min($clk_h_period, $pclk_period)}] -ignore_clock_latency -from [get_clocks clk_h] -to [get_clocks pclk]
# clk_h to pclk, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_h] -to [get_clocks pclk]
# pclk to clk_q, within the shorter of the two periods (pclk's in both grades)
set_max_delay [expr {min($clk_q_period, $pclk_period)}] -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_q]
# pclk to clk_q, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_q]
# clk_q to pclk, within the shorter of the two periods (pclk's in both grades)
set_max_delay [expr {min($clk_q_period, $pclk_period)}] -ignore_clock_latency -from [get_clocks clk_q] -to [get_clocks pclk]
# clk_q to pclk, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_q] -to [get_clocks pclk]

# Scan ports
# Test control changes scan_in and scan_en and samples scan_out only while it
# shifts, so in this mode they get a nominal 1 ns from the clk_h mean arrival,
# where most chains start and end.
set scan_data_in [get_ports {scan_in[*]}]
if {![info exists ::env(SIGNOFF_MODE)]} {
  lappend scan_data_in [get_ports scan_en]
}
set_input_delay {*}[at_mean_arrival clk_h] -max 1.0 $scan_data_in
set_input_delay {*}[at_mean_arrival clk_h] -min 0.0 $scan_data_in
set_output_delay {*}[at_mean_arrival clk_h] -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk_h] -min 0.0 [get_ports {scan_out[*]}]
