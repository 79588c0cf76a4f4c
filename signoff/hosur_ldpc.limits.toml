# Cluster top-level limits, from the HOSUR-LDPC specification

kind = "block"
kit = "asap7"

# Twice the estimate of 25,000 cells of the top's own logic
cells = 50000

# Top share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0

# M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.3]

# Read buffer across the die, both directions
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Host buffer beside the cluster
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.284]
output_ns = [0.0, 0.284]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# One codeword per 432 cycles at the input rate
[[goal]]
figure = "bench_cycles_per_codeword"
max = 432

# Workload at a mean of six or fewer iterations, with a spread
[[goal]]
figure = "bench_mean_iterations"
min = 5.5
max = 6.0

# At least one codeword stopped at the 20-iteration maximum
[[goal]]
figure = "bench_peak_iterations"
min = 20

# Outline fixed at RTL freeze: two rows of four engines, 12 um channels, 776.88 x 523.53 um
[[goal]]
figure = "die_area_um2"
max = 406720
