# Judith-BSF sign-off limits, from the specification's targets
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = ["clk_f"]
modes = ["func"]
period_ns = 5.682
uncertainty_ns = [0.050, 0.171]

[[timing.clock]]
name = ["clk_h"]
modes = ["func"]
period_ns = 11.364
uncertainty_ns = [0.050, 0.341]

[[timing.clock]]
name = ["clk_q"]
modes = ["func"]
period_ns = 22.728
uncertainty_ns = [0.050, 0.682]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.050, 0.600]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.050, 1.200]

# port budgets in the functional mode
[[timing.port]]
name = ["bm_data*", "bm_valid"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["bm_ready"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["bm_phase", "stg_phase", "dfl_phase"]
modes = ["func"]
output_ns = [0.0, 3.1]
load_ff = 20

[[timing.port]]
name = ["lnk_*"]
modes = ["func"]
output_ns = [0.0, 3.1]
load_ff = 20

[[timing.port]]
name = ["stg_pos*", "stg_valid"]
modes = ["func"]
input_ns = [0.0, 11.4]

[[timing.port]]
name = ["dfl_track*", "dfl_valid"]
modes = ["func"]
output_ns = [0.0, 10.2]
load_ff = 20

[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 8.0]

# drivers and loads on every port, clocks too, in both modes
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# throughput: 256 rows in 257 clk_h cycles
[[goal]]
figure = "bench_frame_cycles"
max = 257

# outline fixed at RTL freeze: 56% utilization in a 3:2 core of 2,272.32 x 1,515.78 um,
# in a die of 2,292.48 x 1,538.46 um
[[goal]]
figure = "die_area_um2"
max = 3526889
