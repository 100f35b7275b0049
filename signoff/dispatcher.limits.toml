# Top limits, from the specification
kind = "block"
kit = "asap7"

# Planned size of the top's own logic 17,000 cells; this ceiling is twice that
cells = 34000

# The block's 3% static drop is shared: 2% at the top, 1% in the slice
[limits]
ir_drop_pct = 2.0

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock: 900 MHz in function, 100 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# APB clock: 100 MHz, asynchronous to the core
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets in function; each applies to both directions of its interface
[[timing.port]]
name = "pb_in_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "pb_out_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "eng_disp_*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "eng_ret_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drive and load at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained workload: accepted descriptors per port, in millions a second
[[goal]]
figure = "bench_port_mdesc_per_s"
min = 600

# Outline at RTL freeze: 1.6:1 die around two rows of four slices with 12 um channels, 553.8 x 346.1 um
[[goal]]
figure = "die_area_um2"
max = 192000
