include = "signoff/ldpc_engine.limits.toml"
design = "designs/ldpc_engine.json"

[files]
synth = "build/ldpc_engine/synth/ldpc_engine.v"
def = "build/eco2/ldpc_engine/route/ldpc_engine.def"
gds = "build/eco2/ldpc_engine/route/ldpc_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldpc_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_engine.sdc"]

# Port budgets derived from the top floorplan's load and result buses
[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "the scan chains are stitched after synthesis, and scan_out is tied to 0 in the RTL"

# Unreachable code
[[coverage.exclude]]
module = "code_table"
text = ["default: entry = '0;"]
reason = "the block index runs from 0 to 35, so no input selects the unused codes 36 to 63"

[[coverage.exclude]]
module = "engine_ctrl"
text = ["if (rows_sampled == 1 && rows_pending == 1"]
reason = "the function serves only the separation assertion, and its true arm is a failure of that assertion"

# Margins of release 1.2: setup no worse than release 1.1's worst (+18.09 ps func, +4309.09 ps
# shift) less 2 ps at SS, and at least +3 ps of hold at FF in both modes
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.01609

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 4.30709

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.003

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.003

# ECO 2 starts from the routed 1.0 engine and adds 30 spare groups, removing nothing
[frozen]
start = "build/ldpc_engine/route/ldpc_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_*_flop*"]
reason = "the spare flops, which the clock tree item counts as added sinks although their clock pins are tied low"

# 30 groups of 15 cells, and a tenth more
[[goal]]
figure = "cells_added"
max = 495

[[goal]]
figure = "cells_removed"
max = 0

# Every start cell is locked
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Twice the estimate: the 60 tie nets and up to two neighbours rerouted for each new cell
[[goal]]
figure = "nets_rerouted"
max = 1920

# Release 1.1's figure as its record gives it; the RVT spares leak about 0.05 uW
[[goal]]
figure = "power_mw"
max = 78.69
