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

# Scan ports take 30% of the core period in func
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.213]
output_ns = [0.0, 0.213]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Every port keeps at least 30% of the 5 ns period in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "ldpc_engine"
lef = "build/ldpc_engine/abstract/ldpc_engine.lef"
lib = { slow = "build/ldpc_engine/abstract/ldpc_engine_slow.lib", typical = "build/ldpc_engine/abstract/ldpc_engine_typ.lib", fast = "build/ldpc_engine/abstract/ldpc_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "the scan chains are stitched after synthesis, and scan_out is tied to 0 in the RTL"

# Power over the steady window of the workload run
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Unreachable code
[[coverage.exclude]]
module = "apb_regs"
text = ["default: begin"]
reason = "the state register holds one of five codes from reset on, and no input leads to the three unused ones"

[[coverage.exclude]]
module = "cdc_handshake"
text = ["default: begin"]
reason = "each side's state register holds one of three codes from reset on, and no input leads to the unused fourth"

[[coverage.exclude]]
module = "engine_ctrl"
text = ["if (rows_sampled == 1 && rows_pending == 1"]
reason = "the function serves only the separation assertion, and its true arm is a failure of that assertion"
