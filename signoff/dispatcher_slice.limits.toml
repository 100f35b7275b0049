# Slice limits, from the specification
kind = "block"
kit = "asap7"

# Planned size 24,000 cells a slice; this ceiling is twice that
cells = 48000

# The block's 3% static drop is shared: 1% in the slice, 2% at the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Power assumed for each SRAM macro in IR analysis
[power]
macro_mw.fakeregfile_128x64 = 3.0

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

# Outline at RTL freeze: cells and macros at 52% utilization, 123.4 x 101.8 um
[[goal]]
figure = "die_area_um2"
max = 12600
