# Engine partition limits, from the HOSUR-LDPC specification

kind = "block"
kit = "asap7"

# Twice the estimate of 47,000 cells at 12 lanes
cells = 95000

# Engine share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0

# M7 and above belong to the top
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Assumed power of every 256-word macro
[power]
macro_mw.fakeram7_256x256 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# Outline fixed at RTL freeze: 62% utilization, 169.776 x 254.61 um
[[goal]]
figure = "die_area_um2"
max = 43227
