# Pompano-RSZ sign-off limits, from the statement of work
kind = "block"
kit = "ihp-sg13g2"

# Twice the specification's estimate of 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Longest bound on the asynchronous reset inputs: one core period
max_delay_ns = 7.5

# Clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["clk_core", "clk_fabric"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.23]

# Functional interfaces
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["bist_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan ports in func, every port in scan_shift: 40% of the clock for the tester
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Sustained workload: two pixels accepted in every cycle that the ISP offers a beat
[[goal]]
figure = "bench_input_pixels_per_cycle"
min = 2.0

# Outline frozen with the RTL: 2019.90 x 1009.95 um, 53% starting utilization at two lanes
[[goal]]
figure = "die_area_um2"
min = 2039000
max = 2041000
