# Kingfisher-ACQ fast grade: the specification's limits for the top level, acq_core_fast.
# It is the standard core at a core clock of 7.76 ns (128.9 MHz) for 8.192 MHz modulators.
# Modes are "func" (core clock 7.76 ns, APB clock 25 MHz) and "shift" (scan shift, both clocks at 25 MHz).
# Port budgets keep the standard core's absolute values, and throughput and loss its cycle figures.

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 32,000 cells, as for the standard core; this ceiling is twice that estimate.
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
# TopMetal2 belongs to the chip grid.
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.76
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.29]

# Port budgets, against the mean clock arrival at the registers

[[timing.port]]
name = ["mod_*"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["trig_*"]
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads at every port, in every mode

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput and loss, from the bench's FIGURE lines

[[goal]]
figure = "bench_set_cycles"
max = 1006

[[goal]]
figure = "bench_max_lost_samples"
max = 0
