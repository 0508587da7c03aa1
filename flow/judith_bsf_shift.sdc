# Judith-BSF scan-shift constraints

# scan_clk
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# Test mode on: every clock mux selects scan_clk and every reset
# synchronizer is bypassed by its port
set_case_analysis 1 [get_ports scan_mode]

# Scan enable high: the scan flops shift
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {bm_* pclk presetn apb_*}]
set_load 0.020 [get_ports {clk_f rst_n phase_sync scan_* stg_* dfl_* lnk_* irq}]
# bm_phase carries the load of the other phase outputs
set_load 0.020 [get_ports bm_phase]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Test control drives and samples every data port on scan_clk, with a fifth
# of the scan period outside the block
set data_in [get_ports {scan_in[*] phase_sync bm_data[*] bm_valid stg_pos[*] stg_valid apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set data_out [all_outputs]
set_input_delay {*}[at_mean_arrival scan_clk] -max 8.0 $data_in
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 $data_in
set_output_delay {*}[at_mean_arrival scan_clk] -max 8.0 $data_out
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 $data_out

# Resets
# With the synchronizers bypassed, rst_n clears the core's registers directly.
# Test control holds it still during shift, so one scan period bounds it.
set_max_delay 40.000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is released with no relation to scan_clk, so removal is not checked
set_false_path -hold -from [get_ports rst_n]
# presetn clears the pclk domain's registers directly in shift, and reaches
# the commit start's loads through the bypass, under the same bound as rst_n
set_max_delay 40.000 -ignore_clock_latency -from [get_ports presetn]
# presetn is released with no relation to scan_clk, so removal is not checked
set_false_path -hold -from [get_ports presetn]
