include = "signoff/hosur_ldpc.limits.toml"
design = "design.json"

[files]
synth = "build/hosur_ldpc/synth/hosur_ldpc.v"
def = "build/hosur_ldpc/place/hosur_ldpc.def"

[[mode]]
name = "func"
sdc = ["constraints/hosur_ldpc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hosur_ldpc.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "ldpc_engine"
lef = "build/ldpc_engine/abstract/ldpc_engine.lef"
lib = { slow = "build/ldpc_engine/abstract/ldpc_engine_slow.lib", fast = "build/ldpc_engine/abstract/ldpc_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "the scan chains are stitched after synthesis, and scan_out is tied to 0 in the RTL"

# Power over the steady window of the workload run
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
