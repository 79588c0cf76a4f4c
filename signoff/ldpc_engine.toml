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

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "the scan chains are stitched after synthesis, and scan_out is tied to 0 in the RTL"
