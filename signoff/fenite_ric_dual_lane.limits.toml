# Fenite-RIC two-lane derivative sign-off limits, from the specification's targets
kind = "block"
kit = "ihp-sg13g2"

# about 32,000 cells are planned for the seven-SRAM macro, and this ceiling is twice that
cells = 64000

[limits]
ir_drop_pct = 3

# Metal1 to TopMetal1, since TopMetal2 is the chip's
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name = ["core_clk", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# port budgets, functional mode
[[timing.port]]
name = ["tin_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["tout_*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads in every mode
[[timing.port]]
name = ["tin_*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["tout_*"]
driver = "sg13g2_buf_4"
load_ff = 30.0

[[timing.port]]
name = ["apb_*", "irq"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["core_clk", "pclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput, about 2,700 + 2,048/N cycles a line-symbol
[[goal]]
figure = "line_symbol_overhead_cycles"
value = "bench_line_symbol_cycles - 2048 / bench_lanes"
max = 2700

# two lanes, seven SRAMs
[[goal]]
figure = "bench_lanes"
min = 2
max = 2

# outline fixed at RTL freeze: 1.6:1 at 56% utilization, 2,268.00 x 1,417.50 um
[[goal]]
figure = "die_area_um2"
max = 3214890
