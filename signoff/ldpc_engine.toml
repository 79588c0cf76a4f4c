include = "signoff/ldpc_engine.limits.toml"
design = "designs/ldpc_engine.json"

[files]
synth = "build/ldpc_engine/synth/ldpc_engine.v"
def = "build/ldpc_engine/place/ldpc_engine.def"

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
