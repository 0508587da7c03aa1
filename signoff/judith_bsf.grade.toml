# The 200 MHz speed grade's own targets (Judith-BSF specification, Speed
# grades), beside the specification's locked limits
[[goal]]
figure = "period_clk_f_ns"
max = 5.0

[[goal]]
figure = "power_mw"
max = 77.3
