include = "signoff/ldpc_engine.limits.toml"
design = "designs/ldpc_engine.json"

[files]
synth = "build/ldpc_engine/synth/ldpc_engine.v"
def = "build/ldpc_engine/route/ldpc_engine.def"
gds = "build/ldpc_engine/route/ldpc_engine.gds"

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
