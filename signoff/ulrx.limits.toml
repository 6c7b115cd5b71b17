kind = "block"
kit = "sky130hd"
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk"]
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["fec_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["dl_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[goal]]
figure = "bench_pass_cycles"
max = 2064

# Outline at RTL freeze: 46% utilization (macros, cells and taps over the core)
# at an aspect of 1.2, die 2,806.46 x 2,344.64 um.
[[goal]]
figure = "die_area_um2"
max = 6581000
