include = "signoff/hosur_ldpc.limits.toml"
design = "design.json"

[files]
synth = "build/hosur_ldpc/synth/hosur_ldpc.v"
def = "build/hosur_ldpc/route/hosur_ldpc.def"
gds = "build/hosur_ldpc/route/hosur_ldpc.gds"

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

# Hardened engine, placed eight times
[[macro]]
name = "ldpc_engine"
lef = "build/ldpc_engine/abstract/ldpc_engine.lef"
gds = "build/ldpc_engine/route/ldpc_engine.gds"
netlist = "build/ldpc_engine/route/ldpc_engine.v"
lib = { slow = "build/ldpc_engine/abstract/ldpc_engine_slow.lib", typical = "build/ldpc_engine/abstract/ldpc_engine_typ.lib", fast = "build/ldpc_engine/abstract/ldpc_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "the scan chains are stitched after synthesis, and scan_out is tied to 0 in the RTL"

# Power over the steady window of the workload run
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Feed points on the M9 straps under the bumps' 16 um pads, as the grid script places them:
# a 60 um bump pitch in a VDD and VSS checkerboard, three points on each strap a pad covers
sources.VDD = [
  ["M9", 23.08, 13.765], ["M9", 23.08, 21.765], ["M9", 23.08, 29.765], ["M9", 29.08, 13.765], ["M9", 29.08, 21.765], ["M9", 29.08, 29.765],
  ["M9", 35.08, 13.765], ["M9", 35.08, 21.765], ["M9", 35.08, 29.765], ["M9", 143.08, 13.765], ["M9", 143.08, 21.765], ["M9", 143.08, 29.765],
  ["M9", 149.08, 13.765], ["M9", 149.08, 21.765], ["M9", 149.08, 29.765], ["M9", 155.08, 13.765], ["M9", 155.08, 21.765], ["M9", 155.08, 29.765],
  ["M9", 263.08, 13.765], ["M9", 263.08, 21.765], ["M9", 263.08, 29.765], ["M9", 269.08, 13.765], ["M9", 269.08, 21.765], ["M9", 269.08, 29.765],
  ["M9", 275.08, 13.765], ["M9", 275.08, 21.765], ["M9", 275.08, 29.765], ["M9", 383.08, 13.765], ["M9", 383.08, 21.765], ["M9", 383.08, 29.765],
  ["M9", 389.08, 13.765], ["M9", 389.08, 21.765], ["M9", 389.08, 29.765], ["M9", 395.08, 13.765], ["M9", 395.08, 21.765], ["M9", 395.08, 29.765],
  ["M9", 503.08, 13.765], ["M9", 503.08, 21.765], ["M9", 503.08, 29.765], ["M9", 509.08, 13.765], ["M9", 509.08, 21.765], ["M9", 509.08, 29.765],
  ["M9", 515.08, 13.765], ["M9", 515.08, 21.765], ["M9", 515.08, 29.765], ["M9", 623.08, 13.765], ["M9", 623.08, 21.765], ["M9", 623.08, 29.765],
  ["M9", 629.08, 13.765], ["M9", 629.08, 21.765], ["M9", 629.08, 29.765], ["M9", 635.08, 13.765], ["M9", 635.08, 21.765], ["M9", 635.08, 29.765],
  ["M9", 743.08, 13.765], ["M9", 743.08, 21.765], ["M9", 743.08, 29.765], ["M9", 749.08, 13.765], ["M9", 749.08, 21.765], ["M9", 749.08, 29.765],
  ["M9", 755.08, 13.765], ["M9", 755.08, 21.765], ["M9", 755.08, 29.765], ["M9", 83.08, 73.765], ["M9", 83.08, 81.765], ["M9", 83.08, 89.765],
  ["M9", 89.08, 73.765], ["M9", 89.08, 81.765], ["M9", 89.08, 89.765], ["M9", 95.08, 73.765], ["M9", 95.08, 81.765], ["M9", 95.08, 89.765],
  ["M9", 203.08, 73.765], ["M9", 203.08, 81.765], ["M9", 203.08, 89.765], ["M9", 209.08, 73.765], ["M9", 209.08, 81.765], ["M9", 209.08, 89.765],
  ["M9", 215.08, 73.765], ["M9", 215.08, 81.765], ["M9", 215.08, 89.765], ["M9", 323.08, 73.765], ["M9", 323.08, 81.765], ["M9", 323.08, 89.765],
  ["M9", 329.08, 73.765], ["M9", 329.08, 81.765], ["M9", 329.08, 89.765], ["M9", 335.08, 73.765], ["M9", 335.08, 81.765], ["M9", 335.08, 89.765],
  ["M9", 443.08, 73.765], ["M9", 443.08, 81.765], ["M9", 443.08, 89.765], ["M9", 449.08, 73.765], ["M9", 449.08, 81.765], ["M9", 449.08, 89.765],
  ["M9", 455.08, 73.765], ["M9", 455.08, 81.765], ["M9", 455.08, 89.765], ["M9", 563.08, 73.765], ["M9", 563.08, 81.765], ["M9", 563.08, 89.765],
  ["M9", 569.08, 73.765], ["M9", 569.08, 81.765], ["M9", 569.08, 89.765], ["M9", 575.08, 73.765], ["M9", 575.08, 81.765], ["M9", 575.08, 89.765],
  ["M9", 683.08, 73.765], ["M9", 683.08, 81.765], ["M9", 683.08, 89.765], ["M9", 689.08, 73.765], ["M9", 689.08, 81.765], ["M9", 689.08, 89.765],
  ["M9", 695.08, 73.765], ["M9", 695.08, 81.765], ["M9", 695.08, 89.765], ["M9", 23.08, 133.765], ["M9", 23.08, 141.765], ["M9", 23.08, 149.765],
  ["M9", 29.08, 133.765], ["M9", 29.08, 141.765], ["M9", 29.08, 149.765], ["M9", 35.08, 133.765], ["M9", 35.08, 141.765], ["M9", 35.08, 149.765],
  ["M9", 143.08, 133.765], ["M9", 143.08, 141.765], ["M9", 143.08, 149.765], ["M9", 149.08, 133.765], ["M9", 149.08, 141.765], ["M9", 149.08, 149.765],
  ["M9", 155.08, 133.765], ["M9", 155.08, 141.765], ["M9", 155.08, 149.765], ["M9", 263.08, 133.765], ["M9", 263.08, 141.765], ["M9", 263.08, 149.765],
  ["M9", 269.08, 133.765], ["M9", 269.08, 141.765], ["M9", 269.08, 149.765], ["M9", 275.08, 133.765], ["M9", 275.08, 141.765], ["M9", 275.08, 149.765],
  ["M9", 383.08, 133.765], ["M9", 383.08, 141.765], ["M9", 383.08, 149.765], ["M9", 389.08, 133.765], ["M9", 389.08, 141.765], ["M9", 389.08, 149.765],
  ["M9", 395.08, 133.765], ["M9", 395.08, 141.765], ["M9", 395.08, 149.765], ["M9", 503.08, 133.765], ["M9", 503.08, 141.765], ["M9", 503.08, 149.765],
  ["M9", 509.08, 133.765], ["M9", 509.08, 141.765], ["M9", 509.08, 149.765], ["M9", 515.08, 133.765], ["M9", 515.08, 141.765], ["M9", 515.08, 149.765],
  ["M9", 623.08, 133.765], ["M9", 623.08, 141.765], ["M9", 623.08, 149.765], ["M9", 629.08, 133.765], ["M9", 629.08, 141.765], ["M9", 629.08, 149.765],
  ["M9", 635.08, 133.765], ["M9", 635.08, 141.765], ["M9", 635.08, 149.765], ["M9", 743.08, 133.765], ["M9", 743.08, 141.765], ["M9", 743.08, 149.765],
  ["M9", 749.08, 133.765], ["M9", 749.08, 141.765], ["M9", 749.08, 149.765], ["M9", 755.08, 133.765], ["M9", 755.08, 141.765], ["M9", 755.08, 149.765],
  ["M9", 83.08, 193.765], ["M9", 83.08, 201.765], ["M9", 83.08, 209.765], ["M9", 89.08, 193.765], ["M9", 89.08, 201.765], ["M9", 89.08, 209.765],
  ["M9", 95.08, 193.765], ["M9", 95.08, 201.765], ["M9", 95.08, 209.765], ["M9", 203.08, 193.765], ["M9", 203.08, 201.765], ["M9", 203.08, 209.765],
  ["M9", 209.08, 193.765], ["M9", 209.08, 201.765], ["M9", 209.08, 209.765], ["M9", 215.08, 193.765], ["M9", 215.08, 201.765], ["M9", 215.08, 209.765],
  ["M9", 323.08, 193.765], ["M9", 323.08, 201.765], ["M9", 323.08, 209.765], ["M9", 329.08, 193.765], ["M9", 329.08, 201.765], ["M9", 329.08, 209.765],
  ["M9", 335.08, 193.765], ["M9", 335.08, 201.765], ["M9", 335.08, 209.765], ["M9", 443.08, 193.765], ["M9", 443.08, 201.765], ["M9", 443.08, 209.765],
  ["M9", 449.08, 193.765], ["M9", 449.08, 201.765], ["M9", 449.08, 209.765], ["M9", 455.08, 193.765], ["M9", 455.08, 201.765], ["M9", 455.08, 209.765],
  ["M9", 563.08, 193.765], ["M9", 563.08, 201.765], ["M9", 563.08, 209.765], ["M9", 569.08, 193.765], ["M9", 569.08, 201.765], ["M9", 569.08, 209.765],
  ["M9", 575.08, 193.765], ["M9", 575.08, 201.765], ["M9", 575.08, 209.765], ["M9", 683.08, 193.765], ["M9", 683.08, 201.765], ["M9", 683.08, 209.765],
  ["M9", 689.08, 193.765], ["M9", 689.08, 201.765], ["M9", 689.08, 209.765], ["M9", 695.08, 193.765], ["M9", 695.08, 201.765], ["M9", 695.08, 209.765],
  ["M9", 23.08, 253.765], ["M9", 23.08, 261.765], ["M9", 23.08, 269.765], ["M9", 29.08, 253.765], ["M9", 29.08, 261.765], ["M9", 29.08, 269.765],
  ["M9", 35.08, 253.765], ["M9", 35.08, 261.765], ["M9", 35.08, 269.765], ["M9", 143.08, 253.765], ["M9", 143.08, 261.765], ["M9", 143.08, 269.765],
  ["M9", 149.08, 253.765], ["M9", 149.08, 261.765], ["M9", 149.08, 269.765], ["M9", 155.08, 253.765], ["M9", 155.08, 261.765], ["M9", 155.08, 269.765],
  ["M9", 263.08, 253.765], ["M9", 263.08, 261.765], ["M9", 263.08, 269.765], ["M9", 269.08, 253.765], ["M9", 269.08, 261.765], ["M9", 269.08, 269.765],
  ["M9", 275.08, 253.765], ["M9", 275.08, 261.765], ["M9", 275.08, 269.765], ["M9", 383.08, 253.765], ["M9", 383.08, 261.765], ["M9", 383.08, 269.765],
  ["M9", 389.08, 253.765], ["M9", 389.08, 261.765], ["M9", 389.08, 269.765], ["M9", 395.08, 253.765], ["M9", 395.08, 261.765], ["M9", 395.08, 269.765],
  ["M9", 503.08, 253.765], ["M9", 503.08, 261.765], ["M9", 503.08, 269.765], ["M9", 509.08, 253.765], ["M9", 509.08, 261.765], ["M9", 509.08, 269.765],
  ["M9", 515.08, 253.765], ["M9", 515.08, 261.765], ["M9", 515.08, 269.765], ["M9", 623.08, 253.765], ["M9", 623.08, 261.765], ["M9", 623.08, 269.765],
  ["M9", 629.08, 253.765], ["M9", 629.08, 261.765], ["M9", 629.08, 269.765], ["M9", 635.08, 253.765], ["M9", 635.08, 261.765], ["M9", 635.08, 269.765],
  ["M9", 743.08, 253.765], ["M9", 743.08, 261.765], ["M9", 743.08, 269.765], ["M9", 749.08, 253.765], ["M9", 749.08, 261.765], ["M9", 749.08, 269.765],
  ["M9", 755.08, 253.765], ["M9", 755.08, 261.765], ["M9", 755.08, 269.765], ["M9", 83.08, 313.765], ["M9", 83.08, 321.765], ["M9", 83.08, 329.765],
  ["M9", 89.08, 313.765], ["M9", 89.08, 321.765], ["M9", 89.08, 329.765], ["M9", 95.08, 313.765], ["M9", 95.08, 321.765], ["M9", 95.08, 329.765],
  ["M9", 203.08, 313.765], ["M9", 203.08, 321.765], ["M9", 203.08, 329.765], ["M9", 209.08, 313.765], ["M9", 209.08, 321.765], ["M9", 209.08, 329.765],
  ["M9", 215.08, 313.765], ["M9", 215.08, 321.765], ["M9", 215.08, 329.765], ["M9", 323.08, 313.765], ["M9", 323.08, 321.765], ["M9", 323.08, 329.765],
  ["M9", 329.08, 313.765], ["M9", 329.08, 321.765], ["M9", 329.08, 329.765], ["M9", 335.08, 313.765], ["M9", 335.08, 321.765], ["M9", 335.08, 329.765],
  ["M9", 443.08, 313.765], ["M9", 443.08, 321.765], ["M9", 443.08, 329.765], ["M9", 449.08, 313.765], ["M9", 449.08, 321.765], ["M9", 449.08, 329.765],
  ["M9", 455.08, 313.765], ["M9", 455.08, 321.765], ["M9", 455.08, 329.765], ["M9", 563.08, 313.765], ["M9", 563.08, 321.765], ["M9", 563.08, 329.765],
  ["M9", 569.08, 313.765], ["M9", 569.08, 321.765], ["M9", 569.08, 329.765], ["M9", 575.08, 313.765], ["M9", 575.08, 321.765], ["M9", 575.08, 329.765],
  ["M9", 683.08, 313.765], ["M9", 683.08, 321.765], ["M9", 683.08, 329.765], ["M9", 689.08, 313.765], ["M9", 689.08, 321.765], ["M9", 689.08, 329.765],
  ["M9", 695.08, 313.765], ["M9", 695.08, 321.765], ["M9", 695.08, 329.765], ["M9", 23.08, 373.765], ["M9", 23.08, 381.765], ["M9", 23.08, 389.765],
  ["M9", 29.08, 373.765], ["M9", 29.08, 381.765], ["M9", 29.08, 389.765], ["M9", 35.08, 373.765], ["M9", 35.08, 381.765], ["M9", 35.08, 389.765],
  ["M9", 143.08, 373.765], ["M9", 143.08, 381.765], ["M9", 143.08, 389.765], ["M9", 149.08, 373.765], ["M9", 149.08, 381.765], ["M9", 149.08, 389.765],
  ["M9", 155.08, 373.765], ["M9", 155.08, 381.765], ["M9", 155.08, 389.765], ["M9", 263.08, 373.765], ["M9", 263.08, 381.765], ["M9", 263.08, 389.765],
  ["M9", 269.08, 373.765], ["M9", 269.08, 381.765], ["M9", 269.08, 389.765], ["M9", 275.08, 373.765], ["M9", 275.08, 381.765], ["M9", 275.08, 389.765],
  ["M9", 383.08, 373.765], ["M9", 383.08, 381.765], ["M9", 383.08, 389.765], ["M9", 389.08, 373.765], ["M9", 389.08, 381.765], ["M9", 389.08, 389.765],
  ["M9", 395.08, 373.765], ["M9", 395.08, 381.765], ["M9", 395.08, 389.765], ["M9", 503.08, 373.765], ["M9", 503.08, 381.765], ["M9", 503.08, 389.765],
  ["M9", 509.08, 373.765], ["M9", 509.08, 381.765], ["M9", 509.08, 389.765], ["M9", 515.08, 373.765], ["M9", 515.08, 381.765], ["M9", 515.08, 389.765],
  ["M9", 623.08, 373.765], ["M9", 623.08, 381.765], ["M9", 623.08, 389.765], ["M9", 629.08, 373.765], ["M9", 629.08, 381.765], ["M9", 629.08, 389.765],
  ["M9", 635.08, 373.765], ["M9", 635.08, 381.765], ["M9", 635.08, 389.765], ["M9", 743.08, 373.765], ["M9", 743.08, 381.765], ["M9", 743.08, 389.765],
  ["M9", 749.08, 373.765], ["M9", 749.08, 381.765], ["M9", 749.08, 389.765], ["M9", 755.08, 373.765], ["M9", 755.08, 381.765], ["M9", 755.08, 389.765],
  ["M9", 83.08, 433.765], ["M9", 83.08, 441.765], ["M9", 83.08, 449.765], ["M9", 89.08, 433.765], ["M9", 89.08, 441.765], ["M9", 89.08, 449.765],
  ["M9", 95.08, 433.765], ["M9", 95.08, 441.765], ["M9", 95.08, 449.765], ["M9", 203.08, 433.765], ["M9", 203.08, 441.765], ["M9", 203.08, 449.765],
  ["M9", 209.08, 433.765], ["M9", 209.08, 441.765], ["M9", 209.08, 449.765], ["M9", 215.08, 433.765], ["M9", 215.08, 441.765], ["M9", 215.08, 449.765],
  ["M9", 323.08, 433.765], ["M9", 323.08, 441.765], ["M9", 323.08, 449.765], ["M9", 329.08, 433.765], ["M9", 329.08, 441.765], ["M9", 329.08, 449.765],
  ["M9", 335.08, 433.765], ["M9", 335.08, 441.765], ["M9", 335.08, 449.765], ["M9", 443.08, 433.765], ["M9", 443.08, 441.765], ["M9", 443.08, 449.765],
  ["M9", 449.08, 433.765], ["M9", 449.08, 441.765], ["M9", 449.08, 449.765], ["M9", 455.08, 433.765], ["M9", 455.08, 441.765], ["M9", 455.08, 449.765],
  ["M9", 563.08, 433.765], ["M9", 563.08, 441.765], ["M9", 563.08, 449.765], ["M9", 569.08, 433.765], ["M9", 569.08, 441.765], ["M9", 569.08, 449.765],
  ["M9", 575.08, 433.765], ["M9", 575.08, 441.765], ["M9", 575.08, 449.765], ["M9", 683.08, 433.765], ["M9", 683.08, 441.765], ["M9", 683.08, 449.765],
  ["M9", 689.08, 433.765], ["M9", 689.08, 441.765], ["M9", 689.08, 449.765], ["M9", 695.08, 433.765], ["M9", 695.08, 441.765], ["M9", 695.08, 449.765],
  ["M9", 23.08, 493.765], ["M9", 23.08, 501.765], ["M9", 23.08, 509.765], ["M9", 29.08, 493.765], ["M9", 29.08, 501.765], ["M9", 29.08, 509.765],
  ["M9", 35.08, 493.765], ["M9", 35.08, 501.765], ["M9", 35.08, 509.765], ["M9", 143.08, 493.765], ["M9", 143.08, 501.765], ["M9", 143.08, 509.765],
  ["M9", 149.08, 493.765], ["M9", 149.08, 501.765], ["M9", 149.08, 509.765], ["M9", 155.08, 493.765], ["M9", 155.08, 501.765], ["M9", 155.08, 509.765],
  ["M9", 263.08, 493.765], ["M9", 263.08, 501.765], ["M9", 263.08, 509.765], ["M9", 269.08, 493.765], ["M9", 269.08, 501.765], ["M9", 269.08, 509.765],
  ["M9", 275.08, 493.765], ["M9", 275.08, 501.765], ["M9", 275.08, 509.765], ["M9", 383.08, 493.765], ["M9", 383.08, 501.765], ["M9", 383.08, 509.765],
  ["M9", 389.08, 493.765], ["M9", 389.08, 501.765], ["M9", 389.08, 509.765], ["M9", 395.08, 493.765], ["M9", 395.08, 501.765], ["M9", 395.08, 509.765],
  ["M9", 503.08, 493.765], ["M9", 503.08, 501.765], ["M9", 503.08, 509.765], ["M9", 509.08, 493.765], ["M9", 509.08, 501.765], ["M9", 509.08, 509.765],
  ["M9", 515.08, 493.765], ["M9", 515.08, 501.765], ["M9", 515.08, 509.765], ["M9", 623.08, 493.765], ["M9", 623.08, 501.765], ["M9", 623.08, 509.765],
  ["M9", 629.08, 493.765], ["M9", 629.08, 501.765], ["M9", 629.08, 509.765], ["M9", 635.08, 493.765], ["M9", 635.08, 501.765], ["M9", 635.08, 509.765],
  ["M9", 743.08, 493.765], ["M9", 743.08, 501.765], ["M9", 743.08, 509.765], ["M9", 749.08, 493.765], ["M9", 749.08, 501.765], ["M9", 749.08, 509.765],
  ["M9", 755.08, 493.765], ["M9", 755.08, 501.765], ["M9", 755.08, 509.765],
]
sources.VSS = [
  ["M9", 86.08, 13.765], ["M9", 86.08, 21.765], ["M9", 86.08, 29.765], ["M9", 92.08, 13.765], ["M9", 92.08, 21.765], ["M9", 92.08, 29.765],
  ["M9", 206.08, 13.765], ["M9", 206.08, 21.765], ["M9", 206.08, 29.765], ["M9", 212.08, 13.765], ["M9", 212.08, 21.765], ["M9", 212.08, 29.765],
  ["M9", 326.08, 13.765], ["M9", 326.08, 21.765], ["M9", 326.08, 29.765], ["M9", 332.08, 13.765], ["M9", 332.08, 21.765], ["M9", 332.08, 29.765],
  ["M9", 446.08, 13.765], ["M9", 446.08, 21.765], ["M9", 446.08, 29.765], ["M9", 452.08, 13.765], ["M9", 452.08, 21.765], ["M9", 452.08, 29.765],
  ["M9", 566.08, 13.765], ["M9", 566.08, 21.765], ["M9", 566.08, 29.765], ["M9", 572.08, 13.765], ["M9", 572.08, 21.765], ["M9", 572.08, 29.765],
  ["M9", 686.08, 13.765], ["M9", 686.08, 21.765], ["M9", 686.08, 29.765], ["M9", 692.08, 13.765], ["M9", 692.08, 21.765], ["M9", 692.08, 29.765],
  ["M9", 26.08, 73.765], ["M9", 26.08, 81.765], ["M9", 26.08, 89.765], ["M9", 32.08, 73.765], ["M9", 32.08, 81.765], ["M9", 32.08, 89.765],
  ["M9", 146.08, 73.765], ["M9", 146.08, 81.765], ["M9", 146.08, 89.765], ["M9", 152.08, 73.765], ["M9", 152.08, 81.765], ["M9", 152.08, 89.765],
  ["M9", 266.08, 73.765], ["M9", 266.08, 81.765], ["M9", 266.08, 89.765], ["M9", 272.08, 73.765], ["M9", 272.08, 81.765], ["M9", 272.08, 89.765],
  ["M9", 386.08, 73.765], ["M9", 386.08, 81.765], ["M9", 386.08, 89.765], ["M9", 392.08, 73.765], ["M9", 392.08, 81.765], ["M9", 392.08, 89.765],
  ["M9", 506.08, 73.765], ["M9", 506.08, 81.765], ["M9", 506.08, 89.765], ["M9", 512.08, 73.765], ["M9", 512.08, 81.765], ["M9", 512.08, 89.765],
  ["M9", 626.08, 73.765], ["M9", 626.08, 81.765], ["M9", 626.08, 89.765], ["M9", 632.08, 73.765], ["M9", 632.08, 81.765], ["M9", 632.08, 89.765],
  ["M9", 746.08, 73.765], ["M9", 746.08, 81.765], ["M9", 746.08, 89.765], ["M9", 752.08, 73.765], ["M9", 752.08, 81.765], ["M9", 752.08, 89.765],
  ["M9", 86.08, 133.765], ["M9", 86.08, 141.765], ["M9", 86.08, 149.765], ["M9", 92.08, 133.765], ["M9", 92.08, 141.765], ["M9", 92.08, 149.765],
  ["M9", 206.08, 133.765], ["M9", 206.08, 141.765], ["M9", 206.08, 149.765], ["M9", 212.08, 133.765], ["M9", 212.08, 141.765], ["M9", 212.08, 149.765],
  ["M9", 326.08, 133.765], ["M9", 326.08, 141.765], ["M9", 326.08, 149.765], ["M9", 332.08, 133.765], ["M9", 332.08, 141.765], ["M9", 332.08, 149.765],
  ["M9", 446.08, 133.765], ["M9", 446.08, 141.765], ["M9", 446.08, 149.765], ["M9", 452.08, 133.765], ["M9", 452.08, 141.765], ["M9", 452.08, 149.765],
  ["M9", 566.08, 133.765], ["M9", 566.08, 141.765], ["M9", 566.08, 149.765], ["M9", 572.08, 133.765], ["M9", 572.08, 141.765], ["M9", 572.08, 149.765],
  ["M9", 686.08, 133.765], ["M9", 686.08, 141.765], ["M9", 686.08, 149.765], ["M9", 692.08, 133.765], ["M9", 692.08, 141.765], ["M9", 692.08, 149.765],
  ["M9", 26.08, 193.765], ["M9", 26.08, 201.765], ["M9", 26.08, 209.765], ["M9", 32.08, 193.765], ["M9", 32.08, 201.765], ["M9", 32.08, 209.765],
  ["M9", 146.08, 193.765], ["M9", 146.08, 201.765], ["M9", 146.08, 209.765], ["M9", 152.08, 193.765], ["M9", 152.08, 201.765], ["M9", 152.08, 209.765],
  ["M9", 266.08, 193.765], ["M9", 266.08, 201.765], ["M9", 266.08, 209.765], ["M9", 272.08, 193.765], ["M9", 272.08, 201.765], ["M9", 272.08, 209.765],
  ["M9", 386.08, 193.765], ["M9", 386.08, 201.765], ["M9", 386.08, 209.765], ["M9", 392.08, 193.765], ["M9", 392.08, 201.765], ["M9", 392.08, 209.765],
  ["M9", 506.08, 193.765], ["M9", 506.08, 201.765], ["M9", 506.08, 209.765], ["M9", 512.08, 193.765], ["M9", 512.08, 201.765], ["M9", 512.08, 209.765],
  ["M9", 626.08, 193.765], ["M9", 626.08, 201.765], ["M9", 626.08, 209.765], ["M9", 632.08, 193.765], ["M9", 632.08, 201.765], ["M9", 632.08, 209.765],
  ["M9", 746.08, 193.765], ["M9", 746.08, 201.765], ["M9", 746.08, 209.765], ["M9", 752.08, 193.765], ["M9", 752.08, 201.765], ["M9", 752.08, 209.765],
  ["M9", 86.08, 253.765], ["M9", 86.08, 261.765], ["M9", 86.08, 269.765], ["M9", 92.08, 253.765], ["M9", 92.08, 261.765], ["M9", 92.08, 269.765],
  ["M9", 206.08, 253.765], ["M9", 206.08, 261.765], ["M9", 206.08, 269.765], ["M9", 212.08, 253.765], ["M9", 212.08, 261.765], ["M9", 212.08, 269.765],
  ["M9", 326.08, 253.765], ["M9", 326.08, 261.765], ["M9", 326.08, 269.765], ["M9", 332.08, 253.765], ["M9", 332.08, 261.765], ["M9", 332.08, 269.765],
  ["M9", 446.08, 253.765], ["M9", 446.08, 261.765], ["M9", 446.08, 269.765], ["M9", 452.08, 253.765], ["M9", 452.08, 261.765], ["M9", 452.08, 269.765],
  ["M9", 566.08, 253.765], ["M9", 566.08, 261.765], ["M9", 566.08, 269.765], ["M9", 572.08, 253.765], ["M9", 572.08, 261.765], ["M9", 572.08, 269.765],
  ["M9", 686.08, 253.765], ["M9", 686.08, 261.765], ["M9", 686.08, 269.765], ["M9", 692.08, 253.765], ["M9", 692.08, 261.765], ["M9", 692.08, 269.765],
  ["M9", 26.08, 313.765], ["M9", 26.08, 321.765], ["M9", 26.08, 329.765], ["M9", 32.08, 313.765], ["M9", 32.08, 321.765], ["M9", 32.08, 329.765],
  ["M9", 146.08, 313.765], ["M9", 146.08, 321.765], ["M9", 146.08, 329.765], ["M9", 152.08, 313.765], ["M9", 152.08, 321.765], ["M9", 152.08, 329.765],
  ["M9", 266.08, 313.765], ["M9", 266.08, 321.765], ["M9", 266.08, 329.765], ["M9", 272.08, 313.765], ["M9", 272.08, 321.765], ["M9", 272.08, 329.765],
  ["M9", 386.08, 313.765], ["M9", 386.08, 321.765], ["M9", 386.08, 329.765], ["M9", 392.08, 313.765], ["M9", 392.08, 321.765], ["M9", 392.08, 329.765],
  ["M9", 506.08, 313.765], ["M9", 506.08, 321.765], ["M9", 506.08, 329.765], ["M9", 512.08, 313.765], ["M9", 512.08, 321.765], ["M9", 512.08, 329.765],
  ["M9", 626.08, 313.765], ["M9", 626.08, 321.765], ["M9", 626.08, 329.765], ["M9", 632.08, 313.765], ["M9", 632.08, 321.765], ["M9", 632.08, 329.765],
  ["M9", 746.08, 313.765], ["M9", 746.08, 321.765], ["M9", 746.08, 329.765], ["M9", 752.08, 313.765], ["M9", 752.08, 321.765], ["M9", 752.08, 329.765],
  ["M9", 86.08, 373.765], ["M9", 86.08, 381.765], ["M9", 86.08, 389.765], ["M9", 92.08, 373.765], ["M9", 92.08, 381.765], ["M9", 92.08, 389.765],
  ["M9", 206.08, 373.765], ["M9", 206.08, 381.765], ["M9", 206.08, 389.765], ["M9", 212.08, 373.765], ["M9", 212.08, 381.765], ["M9", 212.08, 389.765],
  ["M9", 326.08, 373.765], ["M9", 326.08, 381.765], ["M9", 326.08, 389.765], ["M9", 332.08, 373.765], ["M9", 332.08, 381.765], ["M9", 332.08, 389.765],
  ["M9", 446.08, 373.765], ["M9", 446.08, 381.765], ["M9", 446.08, 389.765], ["M9", 452.08, 373.765], ["M9", 452.08, 381.765], ["M9", 452.08, 389.765],
  ["M9", 566.08, 373.765], ["M9", 566.08, 381.765], ["M9", 566.08, 389.765], ["M9", 572.08, 373.765], ["M9", 572.08, 381.765], ["M9", 572.08, 389.765],
  ["M9", 686.08, 373.765], ["M9", 686.08, 381.765], ["M9", 686.08, 389.765], ["M9", 692.08, 373.765], ["M9", 692.08, 381.765], ["M9", 692.08, 389.765],
  ["M9", 26.08, 433.765], ["M9", 26.08, 441.765], ["M9", 26.08, 449.765], ["M9", 32.08, 433.765], ["M9", 32.08, 441.765], ["M9", 32.08, 449.765],
  ["M9", 146.08, 433.765], ["M9", 146.08, 441.765], ["M9", 146.08, 449.765], ["M9", 152.08, 433.765], ["M9", 152.08, 441.765], ["M9", 152.08, 449.765],
  ["M9", 266.08, 433.765], ["M9", 266.08, 441.765], ["M9", 266.08, 449.765], ["M9", 272.08, 433.765], ["M9", 272.08, 441.765], ["M9", 272.08, 449.765],
  ["M9", 386.08, 433.765], ["M9", 386.08, 441.765], ["M9", 386.08, 449.765], ["M9", 392.08, 433.765], ["M9", 392.08, 441.765], ["M9", 392.08, 449.765],
  ["M9", 506.08, 433.765], ["M9", 506.08, 441.765], ["M9", 506.08, 449.765], ["M9", 512.08, 433.765], ["M9", 512.08, 441.765], ["M9", 512.08, 449.765],
  ["M9", 626.08, 433.765], ["M9", 626.08, 441.765], ["M9", 626.08, 449.765], ["M9", 632.08, 433.765], ["M9", 632.08, 441.765], ["M9", 632.08, 449.765],
  ["M9", 746.08, 433.765], ["M9", 746.08, 441.765], ["M9", 746.08, 449.765], ["M9", 752.08, 433.765], ["M9", 752.08, 441.765], ["M9", 752.08, 449.765],
  ["M9", 86.08, 493.765], ["M9", 86.08, 501.765], ["M9", 86.08, 509.765], ["M9", 92.08, 493.765], ["M9", 92.08, 501.765], ["M9", 92.08, 509.765],
  ["M9", 206.08, 493.765], ["M9", 206.08, 501.765], ["M9", 206.08, 509.765], ["M9", 212.08, 493.765], ["M9", 212.08, 501.765], ["M9", 212.08, 509.765],
  ["M9", 326.08, 493.765], ["M9", 326.08, 501.765], ["M9", 326.08, 509.765], ["M9", 332.08, 493.765], ["M9", 332.08, 501.765], ["M9", 332.08, 509.765],
  ["M9", 446.08, 493.765], ["M9", 446.08, 501.765], ["M9", 446.08, 509.765], ["M9", 452.08, 493.765], ["M9", 452.08, 501.765], ["M9", 452.08, 509.765],
  ["M9", 566.08, 493.765], ["M9", 566.08, 501.765], ["M9", 566.08, 509.765], ["M9", 572.08, 493.765], ["M9", 572.08, 501.765], ["M9", 572.08, 509.765],
  ["M9", 686.08, 493.765], ["M9", 686.08, 501.765], ["M9", 686.08, 509.765], ["M9", 692.08, 493.765], ["M9", 692.08, 501.765], ["M9", 692.08, 509.765],
]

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

# Inputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[240]", "s_axis_tdata[241]", "s_axis_tdata[242]", "s_axis_tdata[243]", "s_axis_tdata[244]", "s_axis_tdata[245]", "s_axis_tdata[246]", "s_axis_tdata[247]", "s_axis_tdata[248]", "s_axis_tdata[249]", "s_axis_tdata[250]", "s_axis_tdata[251]", "s_axis_tdata[252]", "s_axis_tdata[253]", "s_axis_tdata[254]", "s_axis_tdata[255]"]
reason = "bits 255 to 240 of a beat carry no symbol (eight 30-bit symbols fill bits 239 to 0), as the interface specifies"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access starts on the registered select and completes on PREADY, so the access phase needs no separate input, as the interface specifies"

# Crossings between apb_clk and core_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_handshake.src_req", "u_cdc_handshake.dst_ack"]
reason = "request and acknowledge of the four-phase register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.src_hold"]
to = ["u_cdc_handshake.dst_request"]
reason = "the APB side holds the request word from raising its request until the acknowledge returns; the core side loads it on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_engine_counters.response"]
to = ["u_cdc_handshake.src_response"]
reason = "the core side holds the response until the request falls; the APB side loads it on its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_sync.meta"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.u_sync.meta"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through its synchronizer"
