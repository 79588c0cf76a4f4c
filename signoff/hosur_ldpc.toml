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
lib = { slow = "build/ldpc_engine/abstract/ldpc_engine_slow.lib", typical = "build/ldpc_engine/abstract/ldpc_engine_typ.lib", fast = "build/ldpc_engine/abstract/ldpc_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "the scan chains are stitched after synthesis, and scan_out is tied to 0 in the RTL"

# Power over the steady window of the workload run
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Feed points begin
# 40 um bumps in a VDD and VSS checkerboard, three points on each M9 strap under a 16 um pad
# Written by scripts/bump_sources.py from the grid script's feed points
sources.VDD = [
  ["M9", 5.08, 13.765], ["M9", 5.08, 21.765], ["M9", 5.08, 29.765], ["M9", 11.08, 13.765], ["M9", 11.08, 21.765], ["M9", 11.08, 29.765],
  ["M9", 83.08, 13.765], ["M9", 83.08, 21.765], ["M9", 83.08, 29.765], ["M9", 89.08, 13.765], ["M9", 89.08, 21.765], ["M9", 89.08, 29.765],
  ["M9", 95.08, 13.765], ["M9", 95.08, 21.765], ["M9", 95.08, 29.765], ["M9", 167.08, 13.765], ["M9", 167.08, 21.765], ["M9", 167.08, 29.765],
  ["M9", 173.08, 13.765], ["M9", 173.08, 21.765], ["M9", 173.08, 29.765], ["M9", 245.08, 13.765], ["M9", 245.08, 21.765], ["M9", 245.08, 29.765],
  ["M9", 251.08, 13.765], ["M9", 251.08, 21.765], ["M9", 251.08, 29.765], ["M9", 323.08, 13.765], ["M9", 323.08, 21.765], ["M9", 323.08, 29.765],
  ["M9", 329.08, 13.765], ["M9", 329.08, 21.765], ["M9", 329.08, 29.765], ["M9", 335.08, 13.765], ["M9", 335.08, 21.765], ["M9", 335.08, 29.765],
  ["M9", 407.08, 13.765], ["M9", 407.08, 21.765], ["M9", 407.08, 29.765], ["M9", 413.08, 13.765], ["M9", 413.08, 21.765], ["M9", 413.08, 29.765],
  ["M9", 485.08, 13.765], ["M9", 485.08, 21.765], ["M9", 485.08, 29.765], ["M9", 491.08, 13.765], ["M9", 491.08, 21.765], ["M9", 491.08, 29.765],
  ["M9", 563.08, 13.765], ["M9", 563.08, 21.765], ["M9", 563.08, 29.765], ["M9", 569.08, 13.765], ["M9", 569.08, 21.765], ["M9", 569.08, 29.765],
  ["M9", 575.08, 13.765], ["M9", 575.08, 21.765], ["M9", 575.08, 29.765], ["M9", 647.08, 13.765], ["M9", 647.08, 21.765], ["M9", 647.08, 29.765],
  ["M9", 653.08, 13.765], ["M9", 653.08, 21.765], ["M9", 653.08, 29.765], ["M9", 725.08, 13.765], ["M9", 725.08, 21.765], ["M9", 725.08, 29.765],
  ["M9", 731.08, 13.765], ["M9", 731.08, 21.765], ["M9", 731.08, 29.765], ["M9", 47.08, 53.765], ["M9", 47.08, 61.765], ["M9", 47.08, 69.765],
  ["M9", 53.08, 53.765], ["M9", 53.08, 61.765], ["M9", 53.08, 69.765], ["M9", 125.08, 53.765], ["M9", 125.08, 61.765], ["M9", 125.08, 69.765],
  ["M9", 131.08, 53.765], ["M9", 131.08, 61.765], ["M9", 131.08, 69.765], ["M9", 203.08, 53.765], ["M9", 203.08, 61.765], ["M9", 203.08, 69.765],
  ["M9", 209.08, 53.765], ["M9", 209.08, 61.765], ["M9", 209.08, 69.765], ["M9", 215.08, 53.765], ["M9", 215.08, 61.765], ["M9", 215.08, 69.765],
  ["M9", 287.08, 53.765], ["M9", 287.08, 61.765], ["M9", 287.08, 69.765], ["M9", 293.08, 53.765], ["M9", 293.08, 61.765], ["M9", 293.08, 69.765],
  ["M9", 365.08, 53.765], ["M9", 365.08, 61.765], ["M9", 365.08, 69.765], ["M9", 371.08, 53.765], ["M9", 371.08, 61.765], ["M9", 371.08, 69.765],
  ["M9", 443.08, 53.765], ["M9", 443.08, 61.765], ["M9", 443.08, 69.765], ["M9", 449.08, 53.765], ["M9", 449.08, 61.765], ["M9", 449.08, 69.765],
  ["M9", 455.08, 53.765], ["M9", 455.08, 61.765], ["M9", 455.08, 69.765], ["M9", 527.08, 53.765], ["M9", 527.08, 61.765], ["M9", 527.08, 69.765],
  ["M9", 533.08, 53.765], ["M9", 533.08, 61.765], ["M9", 533.08, 69.765], ["M9", 605.08, 53.765], ["M9", 605.08, 61.765], ["M9", 605.08, 69.765],
  ["M9", 611.08, 53.765], ["M9", 611.08, 61.765], ["M9", 611.08, 69.765], ["M9", 683.08, 53.765], ["M9", 683.08, 61.765], ["M9", 683.08, 69.765],
  ["M9", 689.08, 53.765], ["M9", 689.08, 61.765], ["M9", 689.08, 69.765], ["M9", 695.08, 53.765], ["M9", 695.08, 61.765], ["M9", 695.08, 69.765],
  ["M9", 767.08, 53.765], ["M9", 767.08, 61.765], ["M9", 767.08, 69.765], ["M9", 773.08, 53.765], ["M9", 773.08, 61.765], ["M9", 773.08, 69.765],
  ["M9", 5.08, 93.765], ["M9", 5.08, 101.765], ["M9", 5.08, 109.765], ["M9", 11.08, 93.765], ["M9", 11.08, 101.765], ["M9", 11.08, 109.765],
  ["M9", 83.08, 93.765], ["M9", 83.08, 101.765], ["M9", 83.08, 109.765], ["M9", 89.08, 93.765], ["M9", 89.08, 101.765], ["M9", 89.08, 109.765],
  ["M9", 95.08, 93.765], ["M9", 95.08, 101.765], ["M9", 95.08, 109.765], ["M9", 167.08, 93.765], ["M9", 167.08, 101.765], ["M9", 167.08, 109.765],
  ["M9", 173.08, 93.765], ["M9", 173.08, 101.765], ["M9", 173.08, 109.765], ["M9", 245.08, 93.765], ["M9", 245.08, 101.765], ["M9", 245.08, 109.765],
  ["M9", 251.08, 93.765], ["M9", 251.08, 101.765], ["M9", 251.08, 109.765], ["M9", 323.08, 93.765], ["M9", 323.08, 101.765], ["M9", 323.08, 109.765],
  ["M9", 329.08, 93.765], ["M9", 329.08, 101.765], ["M9", 329.08, 109.765], ["M9", 335.08, 93.765], ["M9", 335.08, 101.765], ["M9", 335.08, 109.765],
  ["M9", 407.08, 93.765], ["M9", 407.08, 101.765], ["M9", 407.08, 109.765], ["M9", 413.08, 93.765], ["M9", 413.08, 101.765], ["M9", 413.08, 109.765],
  ["M9", 485.08, 93.765], ["M9", 485.08, 101.765], ["M9", 485.08, 109.765], ["M9", 491.08, 93.765], ["M9", 491.08, 101.765], ["M9", 491.08, 109.765],
  ["M9", 563.08, 93.765], ["M9", 563.08, 101.765], ["M9", 563.08, 109.765], ["M9", 569.08, 93.765], ["M9", 569.08, 101.765], ["M9", 569.08, 109.765],
  ["M9", 575.08, 93.765], ["M9", 575.08, 101.765], ["M9", 575.08, 109.765], ["M9", 647.08, 93.765], ["M9", 647.08, 101.765], ["M9", 647.08, 109.765],
  ["M9", 653.08, 93.765], ["M9", 653.08, 101.765], ["M9", 653.08, 109.765], ["M9", 725.08, 93.765], ["M9", 725.08, 101.765], ["M9", 725.08, 109.765],
  ["M9", 731.08, 93.765], ["M9", 731.08, 101.765], ["M9", 731.08, 109.765], ["M9", 47.08, 133.765], ["M9", 47.08, 141.765], ["M9", 47.08, 149.765],
  ["M9", 53.08, 133.765], ["M9", 53.08, 141.765], ["M9", 53.08, 149.765], ["M9", 125.08, 133.765], ["M9", 125.08, 141.765], ["M9", 125.08, 149.765],
  ["M9", 131.08, 133.765], ["M9", 131.08, 141.765], ["M9", 131.08, 149.765], ["M9", 203.08, 133.765], ["M9", 203.08, 141.765], ["M9", 203.08, 149.765],
  ["M9", 209.08, 133.765], ["M9", 209.08, 141.765], ["M9", 209.08, 149.765], ["M9", 215.08, 133.765], ["M9", 215.08, 141.765], ["M9", 215.08, 149.765],
  ["M9", 287.08, 133.765], ["M9", 287.08, 141.765], ["M9", 287.08, 149.765], ["M9", 293.08, 133.765], ["M9", 293.08, 141.765], ["M9", 293.08, 149.765],
  ["M9", 365.08, 133.765], ["M9", 365.08, 141.765], ["M9", 365.08, 149.765], ["M9", 371.08, 133.765], ["M9", 371.08, 141.765], ["M9", 371.08, 149.765],
  ["M9", 443.08, 133.765], ["M9", 443.08, 141.765], ["M9", 443.08, 149.765], ["M9", 449.08, 133.765], ["M9", 449.08, 141.765], ["M9", 449.08, 149.765],
  ["M9", 455.08, 133.765], ["M9", 455.08, 141.765], ["M9", 455.08, 149.765], ["M9", 527.08, 133.765], ["M9", 527.08, 141.765], ["M9", 527.08, 149.765],
  ["M9", 533.08, 133.765], ["M9", 533.08, 141.765], ["M9", 533.08, 149.765], ["M9", 605.08, 133.765], ["M9", 605.08, 141.765], ["M9", 605.08, 149.765],
  ["M9", 611.08, 133.765], ["M9", 611.08, 141.765], ["M9", 611.08, 149.765], ["M9", 683.08, 133.765], ["M9", 683.08, 141.765], ["M9", 683.08, 149.765],
  ["M9", 689.08, 133.765], ["M9", 689.08, 141.765], ["M9", 689.08, 149.765], ["M9", 695.08, 133.765], ["M9", 695.08, 141.765], ["M9", 695.08, 149.765],
  ["M9", 767.08, 133.765], ["M9", 767.08, 141.765], ["M9", 767.08, 149.765], ["M9", 773.08, 133.765], ["M9", 773.08, 141.765], ["M9", 773.08, 149.765],
  ["M9", 5.08, 173.765], ["M9", 5.08, 181.765], ["M9", 5.08, 189.765], ["M9", 11.08, 173.765], ["M9", 11.08, 181.765], ["M9", 11.08, 189.765],
  ["M9", 83.08, 173.765], ["M9", 83.08, 181.765], ["M9", 83.08, 189.765], ["M9", 89.08, 173.765], ["M9", 89.08, 181.765], ["M9", 89.08, 189.765],
  ["M9", 95.08, 173.765], ["M9", 95.08, 181.765], ["M9", 95.08, 189.765], ["M9", 167.08, 173.765], ["M9", 167.08, 181.765], ["M9", 167.08, 189.765],
  ["M9", 173.08, 173.765], ["M9", 173.08, 181.765], ["M9", 173.08, 189.765], ["M9", 245.08, 173.765], ["M9", 245.08, 181.765], ["M9", 245.08, 189.765],
  ["M9", 251.08, 173.765], ["M9", 251.08, 181.765], ["M9", 251.08, 189.765], ["M9", 323.08, 173.765], ["M9", 323.08, 181.765], ["M9", 323.08, 189.765],
  ["M9", 329.08, 173.765], ["M9", 329.08, 181.765], ["M9", 329.08, 189.765], ["M9", 335.08, 173.765], ["M9", 335.08, 181.765], ["M9", 335.08, 189.765],
  ["M9", 407.08, 173.765], ["M9", 407.08, 181.765], ["M9", 407.08, 189.765], ["M9", 413.08, 173.765], ["M9", 413.08, 181.765], ["M9", 413.08, 189.765],
  ["M9", 485.08, 173.765], ["M9", 485.08, 181.765], ["M9", 485.08, 189.765], ["M9", 491.08, 173.765], ["M9", 491.08, 181.765], ["M9", 491.08, 189.765],
  ["M9", 563.08, 173.765], ["M9", 563.08, 181.765], ["M9", 563.08, 189.765], ["M9", 569.08, 173.765], ["M9", 569.08, 181.765], ["M9", 569.08, 189.765],
  ["M9", 575.08, 173.765], ["M9", 575.08, 181.765], ["M9", 575.08, 189.765], ["M9", 647.08, 173.765], ["M9", 647.08, 181.765], ["M9", 647.08, 189.765],
  ["M9", 653.08, 173.765], ["M9", 653.08, 181.765], ["M9", 653.08, 189.765], ["M9", 725.08, 173.765], ["M9", 725.08, 181.765], ["M9", 725.08, 189.765],
  ["M9", 731.08, 173.765], ["M9", 731.08, 181.765], ["M9", 731.08, 189.765], ["M9", 47.08, 213.765], ["M9", 47.08, 221.765], ["M9", 47.08, 229.765],
  ["M9", 53.08, 213.765], ["M9", 53.08, 221.765], ["M9", 53.08, 229.765], ["M9", 125.08, 213.765], ["M9", 125.08, 221.765], ["M9", 125.08, 229.765],
  ["M9", 131.08, 213.765], ["M9", 131.08, 221.765], ["M9", 131.08, 229.765], ["M9", 203.08, 213.765], ["M9", 203.08, 221.765], ["M9", 203.08, 229.765],
  ["M9", 209.08, 213.765], ["M9", 209.08, 221.765], ["M9", 209.08, 229.765], ["M9", 215.08, 213.765], ["M9", 215.08, 221.765], ["M9", 215.08, 229.765],
  ["M9", 287.08, 213.765], ["M9", 287.08, 221.765], ["M9", 287.08, 229.765], ["M9", 293.08, 213.765], ["M9", 293.08, 221.765], ["M9", 293.08, 229.765],
  ["M9", 365.08, 213.765], ["M9", 365.08, 221.765], ["M9", 365.08, 229.765], ["M9", 371.08, 213.765], ["M9", 371.08, 221.765], ["M9", 371.08, 229.765],
  ["M9", 443.08, 213.765], ["M9", 443.08, 221.765], ["M9", 443.08, 229.765], ["M9", 449.08, 213.765], ["M9", 449.08, 221.765], ["M9", 449.08, 229.765],
  ["M9", 455.08, 213.765], ["M9", 455.08, 221.765], ["M9", 455.08, 229.765], ["M9", 527.08, 213.765], ["M9", 527.08, 221.765], ["M9", 527.08, 229.765],
  ["M9", 533.08, 213.765], ["M9", 533.08, 221.765], ["M9", 533.08, 229.765], ["M9", 605.08, 213.765], ["M9", 605.08, 221.765], ["M9", 605.08, 229.765],
  ["M9", 611.08, 213.765], ["M9", 611.08, 221.765], ["M9", 611.08, 229.765], ["M9", 683.08, 213.765], ["M9", 683.08, 221.765], ["M9", 683.08, 229.765],
  ["M9", 689.08, 213.765], ["M9", 689.08, 221.765], ["M9", 689.08, 229.765], ["M9", 695.08, 213.765], ["M9", 695.08, 221.765], ["M9", 695.08, 229.765],
  ["M9", 767.08, 213.765], ["M9", 767.08, 221.765], ["M9", 767.08, 229.765], ["M9", 773.08, 213.765], ["M9", 773.08, 221.765], ["M9", 773.08, 229.765],
  ["M9", 5.08, 253.765], ["M9", 5.08, 261.765], ["M9", 5.08, 269.765], ["M9", 11.08, 253.765], ["M9", 11.08, 261.765], ["M9", 11.08, 269.765],
  ["M9", 83.08, 253.765], ["M9", 83.08, 261.765], ["M9", 83.08, 269.765], ["M9", 89.08, 253.765], ["M9", 89.08, 261.765], ["M9", 89.08, 269.765],
  ["M9", 95.08, 253.765], ["M9", 95.08, 261.765], ["M9", 95.08, 269.765], ["M9", 167.08, 253.765], ["M9", 167.08, 261.765], ["M9", 167.08, 269.765],
  ["M9", 173.08, 253.765], ["M9", 173.08, 261.765], ["M9", 173.08, 269.765], ["M9", 245.08, 253.765], ["M9", 245.08, 261.765], ["M9", 245.08, 269.765],
  ["M9", 251.08, 253.765], ["M9", 251.08, 261.765], ["M9", 251.08, 269.765], ["M9", 323.08, 253.765], ["M9", 323.08, 261.765], ["M9", 323.08, 269.765],
  ["M9", 329.08, 253.765], ["M9", 329.08, 261.765], ["M9", 329.08, 269.765], ["M9", 335.08, 253.765], ["M9", 335.08, 261.765], ["M9", 335.08, 269.765],
  ["M9", 407.08, 253.765], ["M9", 407.08, 261.765], ["M9", 407.08, 269.765], ["M9", 413.08, 253.765], ["M9", 413.08, 261.765], ["M9", 413.08, 269.765],
  ["M9", 485.08, 253.765], ["M9", 485.08, 261.765], ["M9", 485.08, 269.765], ["M9", 491.08, 253.765], ["M9", 491.08, 261.765], ["M9", 491.08, 269.765],
  ["M9", 563.08, 253.765], ["M9", 563.08, 261.765], ["M9", 563.08, 269.765], ["M9", 569.08, 253.765], ["M9", 569.08, 261.765], ["M9", 569.08, 269.765],
  ["M9", 575.08, 253.765], ["M9", 575.08, 261.765], ["M9", 575.08, 269.765], ["M9", 647.08, 253.765], ["M9", 647.08, 261.765], ["M9", 647.08, 269.765],
  ["M9", 653.08, 253.765], ["M9", 653.08, 261.765], ["M9", 653.08, 269.765], ["M9", 725.08, 253.765], ["M9", 725.08, 261.765], ["M9", 725.08, 269.765],
  ["M9", 731.08, 253.765], ["M9", 731.08, 261.765], ["M9", 731.08, 269.765], ["M9", 47.08, 293.765], ["M9", 47.08, 301.765], ["M9", 47.08, 309.765],
  ["M9", 53.08, 293.765], ["M9", 53.08, 301.765], ["M9", 53.08, 309.765], ["M9", 125.08, 293.765], ["M9", 125.08, 301.765], ["M9", 125.08, 309.765],
  ["M9", 131.08, 293.765], ["M9", 131.08, 301.765], ["M9", 131.08, 309.765], ["M9", 203.08, 293.765], ["M9", 203.08, 301.765], ["M9", 203.08, 309.765],
  ["M9", 209.08, 293.765], ["M9", 209.08, 301.765], ["M9", 209.08, 309.765], ["M9", 215.08, 293.765], ["M9", 215.08, 301.765], ["M9", 215.08, 309.765],
  ["M9", 287.08, 293.765], ["M9", 287.08, 301.765], ["M9", 287.08, 309.765], ["M9", 293.08, 293.765], ["M9", 293.08, 301.765], ["M9", 293.08, 309.765],
  ["M9", 365.08, 293.765], ["M9", 365.08, 301.765], ["M9", 365.08, 309.765], ["M9", 371.08, 293.765], ["M9", 371.08, 301.765], ["M9", 371.08, 309.765],
  ["M9", 443.08, 293.765], ["M9", 443.08, 301.765], ["M9", 443.08, 309.765], ["M9", 449.08, 293.765], ["M9", 449.08, 301.765], ["M9", 449.08, 309.765],
  ["M9", 455.08, 293.765], ["M9", 455.08, 301.765], ["M9", 455.08, 309.765], ["M9", 527.08, 293.765], ["M9", 527.08, 301.765], ["M9", 527.08, 309.765],
  ["M9", 533.08, 293.765], ["M9", 533.08, 301.765], ["M9", 533.08, 309.765], ["M9", 605.08, 293.765], ["M9", 605.08, 301.765], ["M9", 605.08, 309.765],
  ["M9", 611.08, 293.765], ["M9", 611.08, 301.765], ["M9", 611.08, 309.765], ["M9", 683.08, 293.765], ["M9", 683.08, 301.765], ["M9", 683.08, 309.765],
  ["M9", 689.08, 293.765], ["M9", 689.08, 301.765], ["M9", 689.08, 309.765], ["M9", 695.08, 293.765], ["M9", 695.08, 301.765], ["M9", 695.08, 309.765],
  ["M9", 767.08, 293.765], ["M9", 767.08, 301.765], ["M9", 767.08, 309.765], ["M9", 773.08, 293.765], ["M9", 773.08, 301.765], ["M9", 773.08, 309.765],
  ["M9", 5.08, 333.765], ["M9", 5.08, 341.765], ["M9", 5.08, 349.765], ["M9", 11.08, 333.765], ["M9", 11.08, 341.765], ["M9", 11.08, 349.765],
  ["M9", 83.08, 333.765], ["M9", 83.08, 341.765], ["M9", 83.08, 349.765], ["M9", 89.08, 333.765], ["M9", 89.08, 341.765], ["M9", 89.08, 349.765],
  ["M9", 95.08, 333.765], ["M9", 95.08, 341.765], ["M9", 95.08, 349.765], ["M9", 167.08, 333.765], ["M9", 167.08, 341.765], ["M9", 167.08, 349.765],
  ["M9", 173.08, 333.765], ["M9", 173.08, 341.765], ["M9", 173.08, 349.765], ["M9", 245.08, 333.765], ["M9", 245.08, 341.765], ["M9", 245.08, 349.765],
  ["M9", 251.08, 333.765], ["M9", 251.08, 341.765], ["M9", 251.08, 349.765], ["M9", 323.08, 333.765], ["M9", 323.08, 341.765], ["M9", 323.08, 349.765],
  ["M9", 329.08, 333.765], ["M9", 329.08, 341.765], ["M9", 329.08, 349.765], ["M9", 335.08, 333.765], ["M9", 335.08, 341.765], ["M9", 335.08, 349.765],
  ["M9", 407.08, 333.765], ["M9", 407.08, 341.765], ["M9", 407.08, 349.765], ["M9", 413.08, 333.765], ["M9", 413.08, 341.765], ["M9", 413.08, 349.765],
  ["M9", 485.08, 333.765], ["M9", 485.08, 341.765], ["M9", 485.08, 349.765], ["M9", 491.08, 333.765], ["M9", 491.08, 341.765], ["M9", 491.08, 349.765],
  ["M9", 563.08, 333.765], ["M9", 563.08, 341.765], ["M9", 563.08, 349.765], ["M9", 569.08, 333.765], ["M9", 569.08, 341.765], ["M9", 569.08, 349.765],
  ["M9", 575.08, 333.765], ["M9", 575.08, 341.765], ["M9", 575.08, 349.765], ["M9", 647.08, 333.765], ["M9", 647.08, 341.765], ["M9", 647.08, 349.765],
  ["M9", 653.08, 333.765], ["M9", 653.08, 341.765], ["M9", 653.08, 349.765], ["M9", 725.08, 333.765], ["M9", 725.08, 341.765], ["M9", 725.08, 349.765],
  ["M9", 731.08, 333.765], ["M9", 731.08, 341.765], ["M9", 731.08, 349.765], ["M9", 47.08, 373.765], ["M9", 47.08, 381.765], ["M9", 47.08, 389.765],
  ["M9", 53.08, 373.765], ["M9", 53.08, 381.765], ["M9", 53.08, 389.765], ["M9", 125.08, 373.765], ["M9", 125.08, 381.765], ["M9", 125.08, 389.765],
  ["M9", 131.08, 373.765], ["M9", 131.08, 381.765], ["M9", 131.08, 389.765], ["M9", 203.08, 373.765], ["M9", 203.08, 381.765], ["M9", 203.08, 389.765],
  ["M9", 209.08, 373.765], ["M9", 209.08, 381.765], ["M9", 209.08, 389.765], ["M9", 215.08, 373.765], ["M9", 215.08, 381.765], ["M9", 215.08, 389.765],
  ["M9", 287.08, 373.765], ["M9", 287.08, 381.765], ["M9", 287.08, 389.765], ["M9", 293.08, 373.765], ["M9", 293.08, 381.765], ["M9", 293.08, 389.765],
  ["M9", 365.08, 373.765], ["M9", 365.08, 381.765], ["M9", 365.08, 389.765], ["M9", 371.08, 373.765], ["M9", 371.08, 381.765], ["M9", 371.08, 389.765],
  ["M9", 443.08, 373.765], ["M9", 443.08, 381.765], ["M9", 443.08, 389.765], ["M9", 449.08, 373.765], ["M9", 449.08, 381.765], ["M9", 449.08, 389.765],
  ["M9", 455.08, 373.765], ["M9", 455.08, 381.765], ["M9", 455.08, 389.765], ["M9", 527.08, 373.765], ["M9", 527.08, 381.765], ["M9", 527.08, 389.765],
  ["M9", 533.08, 373.765], ["M9", 533.08, 381.765], ["M9", 533.08, 389.765], ["M9", 605.08, 373.765], ["M9", 605.08, 381.765], ["M9", 605.08, 389.765],
  ["M9", 611.08, 373.765], ["M9", 611.08, 381.765], ["M9", 611.08, 389.765], ["M9", 683.08, 373.765], ["M9", 683.08, 381.765], ["M9", 683.08, 389.765],
  ["M9", 689.08, 373.765], ["M9", 689.08, 381.765], ["M9", 689.08, 389.765], ["M9", 695.08, 373.765], ["M9", 695.08, 381.765], ["M9", 695.08, 389.765],
  ["M9", 767.08, 373.765], ["M9", 767.08, 381.765], ["M9", 767.08, 389.765], ["M9", 773.08, 373.765], ["M9", 773.08, 381.765], ["M9", 773.08, 389.765],
  ["M9", 5.08, 413.765], ["M9", 5.08, 421.765], ["M9", 5.08, 429.765], ["M9", 11.08, 413.765], ["M9", 11.08, 421.765], ["M9", 11.08, 429.765],
  ["M9", 83.08, 413.765], ["M9", 83.08, 421.765], ["M9", 83.08, 429.765], ["M9", 89.08, 413.765], ["M9", 89.08, 421.765], ["M9", 89.08, 429.765],
  ["M9", 95.08, 413.765], ["M9", 95.08, 421.765], ["M9", 95.08, 429.765], ["M9", 167.08, 413.765], ["M9", 167.08, 421.765], ["M9", 167.08, 429.765],
  ["M9", 173.08, 413.765], ["M9", 173.08, 421.765], ["M9", 173.08, 429.765], ["M9", 245.08, 413.765], ["M9", 245.08, 421.765], ["M9", 245.08, 429.765],
  ["M9", 251.08, 413.765], ["M9", 251.08, 421.765], ["M9", 251.08, 429.765], ["M9", 323.08, 413.765], ["M9", 323.08, 421.765], ["M9", 323.08, 429.765],
  ["M9", 329.08, 413.765], ["M9", 329.08, 421.765], ["M9", 329.08, 429.765], ["M9", 335.08, 413.765], ["M9", 335.08, 421.765], ["M9", 335.08, 429.765],
  ["M9", 407.08, 413.765], ["M9", 407.08, 421.765], ["M9", 407.08, 429.765], ["M9", 413.08, 413.765], ["M9", 413.08, 421.765], ["M9", 413.08, 429.765],
  ["M9", 485.08, 413.765], ["M9", 485.08, 421.765], ["M9", 485.08, 429.765], ["M9", 491.08, 413.765], ["M9", 491.08, 421.765], ["M9", 491.08, 429.765],
  ["M9", 563.08, 413.765], ["M9", 563.08, 421.765], ["M9", 563.08, 429.765], ["M9", 569.08, 413.765], ["M9", 569.08, 421.765], ["M9", 569.08, 429.765],
  ["M9", 575.08, 413.765], ["M9", 575.08, 421.765], ["M9", 575.08, 429.765], ["M9", 647.08, 413.765], ["M9", 647.08, 421.765], ["M9", 647.08, 429.765],
  ["M9", 653.08, 413.765], ["M9", 653.08, 421.765], ["M9", 653.08, 429.765], ["M9", 725.08, 413.765], ["M9", 725.08, 421.765], ["M9", 725.08, 429.765],
  ["M9", 731.08, 413.765], ["M9", 731.08, 421.765], ["M9", 731.08, 429.765], ["M9", 47.08, 453.765], ["M9", 47.08, 461.765], ["M9", 47.08, 469.765],
  ["M9", 53.08, 453.765], ["M9", 53.08, 461.765], ["M9", 53.08, 469.765], ["M9", 125.08, 453.765], ["M9", 125.08, 461.765], ["M9", 125.08, 469.765],
  ["M9", 131.08, 453.765], ["M9", 131.08, 461.765], ["M9", 131.08, 469.765], ["M9", 203.08, 453.765], ["M9", 203.08, 461.765], ["M9", 203.08, 469.765],
  ["M9", 209.08, 453.765], ["M9", 209.08, 461.765], ["M9", 209.08, 469.765], ["M9", 215.08, 453.765], ["M9", 215.08, 461.765], ["M9", 215.08, 469.765],
  ["M9", 287.08, 453.765], ["M9", 287.08, 461.765], ["M9", 287.08, 469.765], ["M9", 293.08, 453.765], ["M9", 293.08, 461.765], ["M9", 293.08, 469.765],
  ["M9", 365.08, 453.765], ["M9", 365.08, 461.765], ["M9", 365.08, 469.765], ["M9", 371.08, 453.765], ["M9", 371.08, 461.765], ["M9", 371.08, 469.765],
  ["M9", 443.08, 453.765], ["M9", 443.08, 461.765], ["M9", 443.08, 469.765], ["M9", 449.08, 453.765], ["M9", 449.08, 461.765], ["M9", 449.08, 469.765],
  ["M9", 455.08, 453.765], ["M9", 455.08, 461.765], ["M9", 455.08, 469.765], ["M9", 527.08, 453.765], ["M9", 527.08, 461.765], ["M9", 527.08, 469.765],
  ["M9", 533.08, 453.765], ["M9", 533.08, 461.765], ["M9", 533.08, 469.765], ["M9", 605.08, 453.765], ["M9", 605.08, 461.765], ["M9", 605.08, 469.765],
  ["M9", 611.08, 453.765], ["M9", 611.08, 461.765], ["M9", 611.08, 469.765], ["M9", 683.08, 453.765], ["M9", 683.08, 461.765], ["M9", 683.08, 469.765],
  ["M9", 689.08, 453.765], ["M9", 689.08, 461.765], ["M9", 689.08, 469.765], ["M9", 695.08, 453.765], ["M9", 695.08, 461.765], ["M9", 695.08, 469.765],
  ["M9", 767.08, 453.765], ["M9", 767.08, 461.765], ["M9", 767.08, 469.765], ["M9", 773.08, 453.765], ["M9", 773.08, 461.765], ["M9", 773.08, 469.765],
  ["M9", 5.08, 493.765], ["M9", 5.08, 501.765], ["M9", 5.08, 509.765], ["M9", 11.08, 493.765], ["M9", 11.08, 501.765], ["M9", 11.08, 509.765],
  ["M9", 83.08, 493.765], ["M9", 83.08, 501.765], ["M9", 83.08, 509.765], ["M9", 89.08, 493.765], ["M9", 89.08, 501.765], ["M9", 89.08, 509.765],
  ["M9", 95.08, 493.765], ["M9", 95.08, 501.765], ["M9", 95.08, 509.765], ["M9", 167.08, 493.765], ["M9", 167.08, 501.765], ["M9", 167.08, 509.765],
  ["M9", 173.08, 493.765], ["M9", 173.08, 501.765], ["M9", 173.08, 509.765], ["M9", 245.08, 493.765], ["M9", 245.08, 501.765], ["M9", 245.08, 509.765],
  ["M9", 251.08, 493.765], ["M9", 251.08, 501.765], ["M9", 251.08, 509.765], ["M9", 323.08, 493.765], ["M9", 323.08, 501.765], ["M9", 323.08, 509.765],
  ["M9", 329.08, 493.765], ["M9", 329.08, 501.765], ["M9", 329.08, 509.765], ["M9", 335.08, 493.765], ["M9", 335.08, 501.765], ["M9", 335.08, 509.765],
  ["M9", 407.08, 493.765], ["M9", 407.08, 501.765], ["M9", 407.08, 509.765], ["M9", 413.08, 493.765], ["M9", 413.08, 501.765], ["M9", 413.08, 509.765],
  ["M9", 485.08, 493.765], ["M9", 485.08, 501.765], ["M9", 485.08, 509.765], ["M9", 491.08, 493.765], ["M9", 491.08, 501.765], ["M9", 491.08, 509.765],
  ["M9", 563.08, 493.765], ["M9", 563.08, 501.765], ["M9", 563.08, 509.765], ["M9", 569.08, 493.765], ["M9", 569.08, 501.765], ["M9", 569.08, 509.765],
  ["M9", 575.08, 493.765], ["M9", 575.08, 501.765], ["M9", 575.08, 509.765], ["M9", 647.08, 493.765], ["M9", 647.08, 501.765], ["M9", 647.08, 509.765],
  ["M9", 653.08, 493.765], ["M9", 653.08, 501.765], ["M9", 653.08, 509.765], ["M9", 725.08, 493.765], ["M9", 725.08, 501.765], ["M9", 725.08, 509.765],
  ["M9", 731.08, 493.765], ["M9", 731.08, 501.765], ["M9", 731.08, 509.765],
]
sources.VSS = [
  ["M9", 44.08, 13.765], ["M9", 44.08, 21.765], ["M9", 44.08, 29.765], ["M9", 50.08, 13.765], ["M9", 50.08, 21.765], ["M9", 50.08, 29.765],
  ["M9", 122.08, 13.765], ["M9", 122.08, 21.765], ["M9", 122.08, 29.765], ["M9", 128.08, 13.765], ["M9", 128.08, 21.765], ["M9", 128.08, 29.765],
  ["M9", 134.08, 13.765], ["M9", 134.08, 21.765], ["M9", 134.08, 29.765], ["M9", 206.08, 13.765], ["M9", 206.08, 21.765], ["M9", 206.08, 29.765],
  ["M9", 212.08, 13.765], ["M9", 212.08, 21.765], ["M9", 212.08, 29.765], ["M9", 284.08, 13.765], ["M9", 284.08, 21.765], ["M9", 284.08, 29.765],
  ["M9", 290.08, 13.765], ["M9", 290.08, 21.765], ["M9", 290.08, 29.765], ["M9", 362.08, 13.765], ["M9", 362.08, 21.765], ["M9", 362.08, 29.765],
  ["M9", 368.08, 13.765], ["M9", 368.08, 21.765], ["M9", 368.08, 29.765], ["M9", 374.08, 13.765], ["M9", 374.08, 21.765], ["M9", 374.08, 29.765],
  ["M9", 446.08, 13.765], ["M9", 446.08, 21.765], ["M9", 446.08, 29.765], ["M9", 452.08, 13.765], ["M9", 452.08, 21.765], ["M9", 452.08, 29.765],
  ["M9", 524.08, 13.765], ["M9", 524.08, 21.765], ["M9", 524.08, 29.765], ["M9", 530.08, 13.765], ["M9", 530.08, 21.765], ["M9", 530.08, 29.765],
  ["M9", 602.08, 13.765], ["M9", 602.08, 21.765], ["M9", 602.08, 29.765], ["M9", 608.08, 13.765], ["M9", 608.08, 21.765], ["M9", 608.08, 29.765],
  ["M9", 614.08, 13.765], ["M9", 614.08, 21.765], ["M9", 614.08, 29.765], ["M9", 686.08, 13.765], ["M9", 686.08, 21.765], ["M9", 686.08, 29.765],
  ["M9", 692.08, 13.765], ["M9", 692.08, 21.765], ["M9", 692.08, 29.765], ["M9", 764.08, 13.765], ["M9", 764.08, 21.765], ["M9", 764.08, 29.765],
  ["M9", 770.08, 13.765], ["M9", 770.08, 21.765], ["M9", 770.08, 29.765], ["M9", 2.08, 53.765], ["M9", 2.08, 61.765], ["M9", 2.08, 69.765],
  ["M9", 8.08, 53.765], ["M9", 8.08, 61.765], ["M9", 8.08, 69.765], ["M9", 14.08, 53.765], ["M9", 14.08, 61.765], ["M9", 14.08, 69.765],
  ["M9", 86.08, 53.765], ["M9", 86.08, 61.765], ["M9", 86.08, 69.765], ["M9", 92.08, 53.765], ["M9", 92.08, 61.765], ["M9", 92.08, 69.765],
  ["M9", 164.08, 53.765], ["M9", 164.08, 61.765], ["M9", 164.08, 69.765], ["M9", 170.08, 53.765], ["M9", 170.08, 61.765], ["M9", 170.08, 69.765],
  ["M9", 242.08, 53.765], ["M9", 242.08, 61.765], ["M9", 242.08, 69.765], ["M9", 248.08, 53.765], ["M9", 248.08, 61.765], ["M9", 248.08, 69.765],
  ["M9", 254.08, 53.765], ["M9", 254.08, 61.765], ["M9", 254.08, 69.765], ["M9", 326.08, 53.765], ["M9", 326.08, 61.765], ["M9", 326.08, 69.765],
  ["M9", 332.08, 53.765], ["M9", 332.08, 61.765], ["M9", 332.08, 69.765], ["M9", 404.08, 53.765], ["M9", 404.08, 61.765], ["M9", 404.08, 69.765],
  ["M9", 410.08, 53.765], ["M9", 410.08, 61.765], ["M9", 410.08, 69.765], ["M9", 482.08, 53.765], ["M9", 482.08, 61.765], ["M9", 482.08, 69.765],
  ["M9", 488.08, 53.765], ["M9", 488.08, 61.765], ["M9", 488.08, 69.765], ["M9", 494.08, 53.765], ["M9", 494.08, 61.765], ["M9", 494.08, 69.765],
  ["M9", 566.08, 53.765], ["M9", 566.08, 61.765], ["M9", 566.08, 69.765], ["M9", 572.08, 53.765], ["M9", 572.08, 61.765], ["M9", 572.08, 69.765],
  ["M9", 644.08, 53.765], ["M9", 644.08, 61.765], ["M9", 644.08, 69.765], ["M9", 650.08, 53.765], ["M9", 650.08, 61.765], ["M9", 650.08, 69.765],
  ["M9", 722.08, 53.765], ["M9", 722.08, 61.765], ["M9", 722.08, 69.765], ["M9", 728.08, 53.765], ["M9", 728.08, 61.765], ["M9", 728.08, 69.765],
  ["M9", 734.08, 53.765], ["M9", 734.08, 61.765], ["M9", 734.08, 69.765], ["M9", 44.08, 93.765], ["M9", 44.08, 101.765], ["M9", 44.08, 109.765],
  ["M9", 50.08, 93.765], ["M9", 50.08, 101.765], ["M9", 50.08, 109.765], ["M9", 122.08, 93.765], ["M9", 122.08, 101.765], ["M9", 122.08, 109.765],
  ["M9", 128.08, 93.765], ["M9", 128.08, 101.765], ["M9", 128.08, 109.765], ["M9", 134.08, 93.765], ["M9", 134.08, 101.765], ["M9", 134.08, 109.765],
  ["M9", 206.08, 93.765], ["M9", 206.08, 101.765], ["M9", 206.08, 109.765], ["M9", 212.08, 93.765], ["M9", 212.08, 101.765], ["M9", 212.08, 109.765],
  ["M9", 284.08, 93.765], ["M9", 284.08, 101.765], ["M9", 284.08, 109.765], ["M9", 290.08, 93.765], ["M9", 290.08, 101.765], ["M9", 290.08, 109.765],
  ["M9", 362.08, 93.765], ["M9", 362.08, 101.765], ["M9", 362.08, 109.765], ["M9", 368.08, 93.765], ["M9", 368.08, 101.765], ["M9", 368.08, 109.765],
  ["M9", 374.08, 93.765], ["M9", 374.08, 101.765], ["M9", 374.08, 109.765], ["M9", 446.08, 93.765], ["M9", 446.08, 101.765], ["M9", 446.08, 109.765],
  ["M9", 452.08, 93.765], ["M9", 452.08, 101.765], ["M9", 452.08, 109.765], ["M9", 524.08, 93.765], ["M9", 524.08, 101.765], ["M9", 524.08, 109.765],
  ["M9", 530.08, 93.765], ["M9", 530.08, 101.765], ["M9", 530.08, 109.765], ["M9", 602.08, 93.765], ["M9", 602.08, 101.765], ["M9", 602.08, 109.765],
  ["M9", 608.08, 93.765], ["M9", 608.08, 101.765], ["M9", 608.08, 109.765], ["M9", 614.08, 93.765], ["M9", 614.08, 101.765], ["M9", 614.08, 109.765],
  ["M9", 686.08, 93.765], ["M9", 686.08, 101.765], ["M9", 686.08, 109.765], ["M9", 692.08, 93.765], ["M9", 692.08, 101.765], ["M9", 692.08, 109.765],
  ["M9", 764.08, 93.765], ["M9", 764.08, 101.765], ["M9", 764.08, 109.765], ["M9", 770.08, 93.765], ["M9", 770.08, 101.765], ["M9", 770.08, 109.765],
  ["M9", 2.08, 133.765], ["M9", 2.08, 141.765], ["M9", 2.08, 149.765], ["M9", 8.08, 133.765], ["M9", 8.08, 141.765], ["M9", 8.08, 149.765],
  ["M9", 14.08, 133.765], ["M9", 14.08, 141.765], ["M9", 14.08, 149.765], ["M9", 86.08, 133.765], ["M9", 86.08, 141.765], ["M9", 86.08, 149.765],
  ["M9", 92.08, 133.765], ["M9", 92.08, 141.765], ["M9", 92.08, 149.765], ["M9", 164.08, 133.765], ["M9", 164.08, 141.765], ["M9", 164.08, 149.765],
  ["M9", 170.08, 133.765], ["M9", 170.08, 141.765], ["M9", 170.08, 149.765], ["M9", 242.08, 133.765], ["M9", 242.08, 141.765], ["M9", 242.08, 149.765],
  ["M9", 248.08, 133.765], ["M9", 248.08, 141.765], ["M9", 248.08, 149.765], ["M9", 254.08, 133.765], ["M9", 254.08, 141.765], ["M9", 254.08, 149.765],
  ["M9", 326.08, 133.765], ["M9", 326.08, 141.765], ["M9", 326.08, 149.765], ["M9", 332.08, 133.765], ["M9", 332.08, 141.765], ["M9", 332.08, 149.765],
  ["M9", 404.08, 133.765], ["M9", 404.08, 141.765], ["M9", 404.08, 149.765], ["M9", 410.08, 133.765], ["M9", 410.08, 141.765], ["M9", 410.08, 149.765],
  ["M9", 482.08, 133.765], ["M9", 482.08, 141.765], ["M9", 482.08, 149.765], ["M9", 488.08, 133.765], ["M9", 488.08, 141.765], ["M9", 488.08, 149.765],
  ["M9", 494.08, 133.765], ["M9", 494.08, 141.765], ["M9", 494.08, 149.765], ["M9", 566.08, 133.765], ["M9", 566.08, 141.765], ["M9", 566.08, 149.765],
  ["M9", 572.08, 133.765], ["M9", 572.08, 141.765], ["M9", 572.08, 149.765], ["M9", 644.08, 133.765], ["M9", 644.08, 141.765], ["M9", 644.08, 149.765],
  ["M9", 650.08, 133.765], ["M9", 650.08, 141.765], ["M9", 650.08, 149.765], ["M9", 722.08, 133.765], ["M9", 722.08, 141.765], ["M9", 722.08, 149.765],
  ["M9", 728.08, 133.765], ["M9", 728.08, 141.765], ["M9", 728.08, 149.765], ["M9", 734.08, 133.765], ["M9", 734.08, 141.765], ["M9", 734.08, 149.765],
  ["M9", 44.08, 173.765], ["M9", 44.08, 181.765], ["M9", 44.08, 189.765], ["M9", 50.08, 173.765], ["M9", 50.08, 181.765], ["M9", 50.08, 189.765],
  ["M9", 122.08, 173.765], ["M9", 122.08, 181.765], ["M9", 122.08, 189.765], ["M9", 128.08, 173.765], ["M9", 128.08, 181.765], ["M9", 128.08, 189.765],
  ["M9", 134.08, 173.765], ["M9", 134.08, 181.765], ["M9", 134.08, 189.765], ["M9", 206.08, 173.765], ["M9", 206.08, 181.765], ["M9", 206.08, 189.765],
  ["M9", 212.08, 173.765], ["M9", 212.08, 181.765], ["M9", 212.08, 189.765], ["M9", 284.08, 173.765], ["M9", 284.08, 181.765], ["M9", 284.08, 189.765],
  ["M9", 290.08, 173.765], ["M9", 290.08, 181.765], ["M9", 290.08, 189.765], ["M9", 362.08, 173.765], ["M9", 362.08, 181.765], ["M9", 362.08, 189.765],
  ["M9", 368.08, 173.765], ["M9", 368.08, 181.765], ["M9", 368.08, 189.765], ["M9", 374.08, 173.765], ["M9", 374.08, 181.765], ["M9", 374.08, 189.765],
  ["M9", 446.08, 173.765], ["M9", 446.08, 181.765], ["M9", 446.08, 189.765], ["M9", 452.08, 173.765], ["M9", 452.08, 181.765], ["M9", 452.08, 189.765],
  ["M9", 524.08, 173.765], ["M9", 524.08, 181.765], ["M9", 524.08, 189.765], ["M9", 530.08, 173.765], ["M9", 530.08, 181.765], ["M9", 530.08, 189.765],
  ["M9", 602.08, 173.765], ["M9", 602.08, 181.765], ["M9", 602.08, 189.765], ["M9", 608.08, 173.765], ["M9", 608.08, 181.765], ["M9", 608.08, 189.765],
  ["M9", 614.08, 173.765], ["M9", 614.08, 181.765], ["M9", 614.08, 189.765], ["M9", 686.08, 173.765], ["M9", 686.08, 181.765], ["M9", 686.08, 189.765],
  ["M9", 692.08, 173.765], ["M9", 692.08, 181.765], ["M9", 692.08, 189.765], ["M9", 764.08, 173.765], ["M9", 764.08, 181.765], ["M9", 764.08, 189.765],
  ["M9", 770.08, 173.765], ["M9", 770.08, 181.765], ["M9", 770.08, 189.765], ["M9", 2.08, 213.765], ["M9", 2.08, 221.765], ["M9", 2.08, 229.765],
  ["M9", 8.08, 213.765], ["M9", 8.08, 221.765], ["M9", 8.08, 229.765], ["M9", 14.08, 213.765], ["M9", 14.08, 221.765], ["M9", 14.08, 229.765],
  ["M9", 86.08, 213.765], ["M9", 86.08, 221.765], ["M9", 86.08, 229.765], ["M9", 92.08, 213.765], ["M9", 92.08, 221.765], ["M9", 92.08, 229.765],
  ["M9", 164.08, 213.765], ["M9", 164.08, 221.765], ["M9", 164.08, 229.765], ["M9", 170.08, 213.765], ["M9", 170.08, 221.765], ["M9", 170.08, 229.765],
  ["M9", 242.08, 213.765], ["M9", 242.08, 221.765], ["M9", 242.08, 229.765], ["M9", 248.08, 213.765], ["M9", 248.08, 221.765], ["M9", 248.08, 229.765],
  ["M9", 254.08, 213.765], ["M9", 254.08, 221.765], ["M9", 254.08, 229.765], ["M9", 326.08, 213.765], ["M9", 326.08, 221.765], ["M9", 326.08, 229.765],
  ["M9", 332.08, 213.765], ["M9", 332.08, 221.765], ["M9", 332.08, 229.765], ["M9", 404.08, 213.765], ["M9", 404.08, 221.765], ["M9", 404.08, 229.765],
  ["M9", 410.08, 213.765], ["M9", 410.08, 221.765], ["M9", 410.08, 229.765], ["M9", 482.08, 213.765], ["M9", 482.08, 221.765], ["M9", 482.08, 229.765],
  ["M9", 488.08, 213.765], ["M9", 488.08, 221.765], ["M9", 488.08, 229.765], ["M9", 494.08, 213.765], ["M9", 494.08, 221.765], ["M9", 494.08, 229.765],
  ["M9", 566.08, 213.765], ["M9", 566.08, 221.765], ["M9", 566.08, 229.765], ["M9", 572.08, 213.765], ["M9", 572.08, 221.765], ["M9", 572.08, 229.765],
  ["M9", 644.08, 213.765], ["M9", 644.08, 221.765], ["M9", 644.08, 229.765], ["M9", 650.08, 213.765], ["M9", 650.08, 221.765], ["M9", 650.08, 229.765],
  ["M9", 722.08, 213.765], ["M9", 722.08, 221.765], ["M9", 722.08, 229.765], ["M9", 728.08, 213.765], ["M9", 728.08, 221.765], ["M9", 728.08, 229.765],
  ["M9", 734.08, 213.765], ["M9", 734.08, 221.765], ["M9", 734.08, 229.765], ["M9", 44.08, 253.765], ["M9", 44.08, 261.765], ["M9", 44.08, 269.765],
  ["M9", 50.08, 253.765], ["M9", 50.08, 261.765], ["M9", 50.08, 269.765], ["M9", 122.08, 253.765], ["M9", 122.08, 261.765], ["M9", 122.08, 269.765],
  ["M9", 128.08, 253.765], ["M9", 128.08, 261.765], ["M9", 128.08, 269.765], ["M9", 134.08, 253.765], ["M9", 134.08, 261.765], ["M9", 134.08, 269.765],
  ["M9", 206.08, 253.765], ["M9", 206.08, 261.765], ["M9", 206.08, 269.765], ["M9", 212.08, 253.765], ["M9", 212.08, 261.765], ["M9", 212.08, 269.765],
  ["M9", 284.08, 253.765], ["M9", 284.08, 261.765], ["M9", 284.08, 269.765], ["M9", 290.08, 253.765], ["M9", 290.08, 261.765], ["M9", 290.08, 269.765],
  ["M9", 362.08, 253.765], ["M9", 362.08, 261.765], ["M9", 362.08, 269.765], ["M9", 368.08, 253.765], ["M9", 368.08, 261.765], ["M9", 368.08, 269.765],
  ["M9", 374.08, 253.765], ["M9", 374.08, 261.765], ["M9", 374.08, 269.765], ["M9", 446.08, 253.765], ["M9", 446.08, 261.765], ["M9", 446.08, 269.765],
  ["M9", 452.08, 253.765], ["M9", 452.08, 261.765], ["M9", 452.08, 269.765], ["M9", 524.08, 253.765], ["M9", 524.08, 261.765], ["M9", 524.08, 269.765],
  ["M9", 530.08, 253.765], ["M9", 530.08, 261.765], ["M9", 530.08, 269.765], ["M9", 602.08, 253.765], ["M9", 602.08, 261.765], ["M9", 602.08, 269.765],
  ["M9", 608.08, 253.765], ["M9", 608.08, 261.765], ["M9", 608.08, 269.765], ["M9", 614.08, 253.765], ["M9", 614.08, 261.765], ["M9", 614.08, 269.765],
  ["M9", 686.08, 253.765], ["M9", 686.08, 261.765], ["M9", 686.08, 269.765], ["M9", 692.08, 253.765], ["M9", 692.08, 261.765], ["M9", 692.08, 269.765],
  ["M9", 764.08, 253.765], ["M9", 764.08, 261.765], ["M9", 764.08, 269.765], ["M9", 770.08, 253.765], ["M9", 770.08, 261.765], ["M9", 770.08, 269.765],
  ["M9", 2.08, 293.765], ["M9", 2.08, 301.765], ["M9", 2.08, 309.765], ["M9", 8.08, 293.765], ["M9", 8.08, 301.765], ["M9", 8.08, 309.765],
  ["M9", 14.08, 293.765], ["M9", 14.08, 301.765], ["M9", 14.08, 309.765], ["M9", 86.08, 293.765], ["M9", 86.08, 301.765], ["M9", 86.08, 309.765],
  ["M9", 92.08, 293.765], ["M9", 92.08, 301.765], ["M9", 92.08, 309.765], ["M9", 164.08, 293.765], ["M9", 164.08, 301.765], ["M9", 164.08, 309.765],
  ["M9", 170.08, 293.765], ["M9", 170.08, 301.765], ["M9", 170.08, 309.765], ["M9", 242.08, 293.765], ["M9", 242.08, 301.765], ["M9", 242.08, 309.765],
  ["M9", 248.08, 293.765], ["M9", 248.08, 301.765], ["M9", 248.08, 309.765], ["M9", 254.08, 293.765], ["M9", 254.08, 301.765], ["M9", 254.08, 309.765],
  ["M9", 326.08, 293.765], ["M9", 326.08, 301.765], ["M9", 326.08, 309.765], ["M9", 332.08, 293.765], ["M9", 332.08, 301.765], ["M9", 332.08, 309.765],
  ["M9", 404.08, 293.765], ["M9", 404.08, 301.765], ["M9", 404.08, 309.765], ["M9", 410.08, 293.765], ["M9", 410.08, 301.765], ["M9", 410.08, 309.765],
  ["M9", 482.08, 293.765], ["M9", 482.08, 301.765], ["M9", 482.08, 309.765], ["M9", 488.08, 293.765], ["M9", 488.08, 301.765], ["M9", 488.08, 309.765],
  ["M9", 494.08, 293.765], ["M9", 494.08, 301.765], ["M9", 494.08, 309.765], ["M9", 566.08, 293.765], ["M9", 566.08, 301.765], ["M9", 566.08, 309.765],
  ["M9", 572.08, 293.765], ["M9", 572.08, 301.765], ["M9", 572.08, 309.765], ["M9", 644.08, 293.765], ["M9", 644.08, 301.765], ["M9", 644.08, 309.765],
  ["M9", 650.08, 293.765], ["M9", 650.08, 301.765], ["M9", 650.08, 309.765], ["M9", 722.08, 293.765], ["M9", 722.08, 301.765], ["M9", 722.08, 309.765],
  ["M9", 728.08, 293.765], ["M9", 728.08, 301.765], ["M9", 728.08, 309.765], ["M9", 734.08, 293.765], ["M9", 734.08, 301.765], ["M9", 734.08, 309.765],
  ["M9", 44.08, 333.765], ["M9", 44.08, 341.765], ["M9", 44.08, 349.765], ["M9", 50.08, 333.765], ["M9", 50.08, 341.765], ["M9", 50.08, 349.765],
  ["M9", 122.08, 333.765], ["M9", 122.08, 341.765], ["M9", 122.08, 349.765], ["M9", 128.08, 333.765], ["M9", 128.08, 341.765], ["M9", 128.08, 349.765],
  ["M9", 134.08, 333.765], ["M9", 134.08, 341.765], ["M9", 134.08, 349.765], ["M9", 206.08, 333.765], ["M9", 206.08, 341.765], ["M9", 206.08, 349.765],
  ["M9", 212.08, 333.765], ["M9", 212.08, 341.765], ["M9", 212.08, 349.765], ["M9", 284.08, 333.765], ["M9", 284.08, 341.765], ["M9", 284.08, 349.765],
  ["M9", 290.08, 333.765], ["M9", 290.08, 341.765], ["M9", 290.08, 349.765], ["M9", 362.08, 333.765], ["M9", 362.08, 341.765], ["M9", 362.08, 349.765],
  ["M9", 368.08, 333.765], ["M9", 368.08, 341.765], ["M9", 368.08, 349.765], ["M9", 374.08, 333.765], ["M9", 374.08, 341.765], ["M9", 374.08, 349.765],
  ["M9", 446.08, 333.765], ["M9", 446.08, 341.765], ["M9", 446.08, 349.765], ["M9", 452.08, 333.765], ["M9", 452.08, 341.765], ["M9", 452.08, 349.765],
  ["M9", 524.08, 333.765], ["M9", 524.08, 341.765], ["M9", 524.08, 349.765], ["M9", 530.08, 333.765], ["M9", 530.08, 341.765], ["M9", 530.08, 349.765],
  ["M9", 602.08, 333.765], ["M9", 602.08, 341.765], ["M9", 602.08, 349.765], ["M9", 608.08, 333.765], ["M9", 608.08, 341.765], ["M9", 608.08, 349.765],
  ["M9", 614.08, 333.765], ["M9", 614.08, 341.765], ["M9", 614.08, 349.765], ["M9", 686.08, 333.765], ["M9", 686.08, 341.765], ["M9", 686.08, 349.765],
  ["M9", 692.08, 333.765], ["M9", 692.08, 341.765], ["M9", 692.08, 349.765], ["M9", 764.08, 333.765], ["M9", 764.08, 341.765], ["M9", 764.08, 349.765],
  ["M9", 770.08, 333.765], ["M9", 770.08, 341.765], ["M9", 770.08, 349.765], ["M9", 2.08, 373.765], ["M9", 2.08, 381.765], ["M9", 2.08, 389.765],
  ["M9", 8.08, 373.765], ["M9", 8.08, 381.765], ["M9", 8.08, 389.765], ["M9", 14.08, 373.765], ["M9", 14.08, 381.765], ["M9", 14.08, 389.765],
  ["M9", 86.08, 373.765], ["M9", 86.08, 381.765], ["M9", 86.08, 389.765], ["M9", 92.08, 373.765], ["M9", 92.08, 381.765], ["M9", 92.08, 389.765],
  ["M9", 164.08, 373.765], ["M9", 164.08, 381.765], ["M9", 164.08, 389.765], ["M9", 170.08, 373.765], ["M9", 170.08, 381.765], ["M9", 170.08, 389.765],
  ["M9", 242.08, 373.765], ["M9", 242.08, 381.765], ["M9", 242.08, 389.765], ["M9", 248.08, 373.765], ["M9", 248.08, 381.765], ["M9", 248.08, 389.765],
  ["M9", 254.08, 373.765], ["M9", 254.08, 381.765], ["M9", 254.08, 389.765], ["M9", 326.08, 373.765], ["M9", 326.08, 381.765], ["M9", 326.08, 389.765],
  ["M9", 332.08, 373.765], ["M9", 332.08, 381.765], ["M9", 332.08, 389.765], ["M9", 404.08, 373.765], ["M9", 404.08, 381.765], ["M9", 404.08, 389.765],
  ["M9", 410.08, 373.765], ["M9", 410.08, 381.765], ["M9", 410.08, 389.765], ["M9", 482.08, 373.765], ["M9", 482.08, 381.765], ["M9", 482.08, 389.765],
  ["M9", 488.08, 373.765], ["M9", 488.08, 381.765], ["M9", 488.08, 389.765], ["M9", 494.08, 373.765], ["M9", 494.08, 381.765], ["M9", 494.08, 389.765],
  ["M9", 566.08, 373.765], ["M9", 566.08, 381.765], ["M9", 566.08, 389.765], ["M9", 572.08, 373.765], ["M9", 572.08, 381.765], ["M9", 572.08, 389.765],
  ["M9", 644.08, 373.765], ["M9", 644.08, 381.765], ["M9", 644.08, 389.765], ["M9", 650.08, 373.765], ["M9", 650.08, 381.765], ["M9", 650.08, 389.765],
  ["M9", 722.08, 373.765], ["M9", 722.08, 381.765], ["M9", 722.08, 389.765], ["M9", 728.08, 373.765], ["M9", 728.08, 381.765], ["M9", 728.08, 389.765],
  ["M9", 734.08, 373.765], ["M9", 734.08, 381.765], ["M9", 734.08, 389.765], ["M9", 44.08, 413.765], ["M9", 44.08, 421.765], ["M9", 44.08, 429.765],
  ["M9", 50.08, 413.765], ["M9", 50.08, 421.765], ["M9", 50.08, 429.765], ["M9", 122.08, 413.765], ["M9", 122.08, 421.765], ["M9", 122.08, 429.765],
  ["M9", 128.08, 413.765], ["M9", 128.08, 421.765], ["M9", 128.08, 429.765], ["M9", 134.08, 413.765], ["M9", 134.08, 421.765], ["M9", 134.08, 429.765],
  ["M9", 206.08, 413.765], ["M9", 206.08, 421.765], ["M9", 206.08, 429.765], ["M9", 212.08, 413.765], ["M9", 212.08, 421.765], ["M9", 212.08, 429.765],
  ["M9", 284.08, 413.765], ["M9", 284.08, 421.765], ["M9", 284.08, 429.765], ["M9", 290.08, 413.765], ["M9", 290.08, 421.765], ["M9", 290.08, 429.765],
  ["M9", 362.08, 413.765], ["M9", 362.08, 421.765], ["M9", 362.08, 429.765], ["M9", 368.08, 413.765], ["M9", 368.08, 421.765], ["M9", 368.08, 429.765],
  ["M9", 374.08, 413.765], ["M9", 374.08, 421.765], ["M9", 374.08, 429.765], ["M9", 446.08, 413.765], ["M9", 446.08, 421.765], ["M9", 446.08, 429.765],
  ["M9", 452.08, 413.765], ["M9", 452.08, 421.765], ["M9", 452.08, 429.765], ["M9", 524.08, 413.765], ["M9", 524.08, 421.765], ["M9", 524.08, 429.765],
  ["M9", 530.08, 413.765], ["M9", 530.08, 421.765], ["M9", 530.08, 429.765], ["M9", 602.08, 413.765], ["M9", 602.08, 421.765], ["M9", 602.08, 429.765],
  ["M9", 608.08, 413.765], ["M9", 608.08, 421.765], ["M9", 608.08, 429.765], ["M9", 614.08, 413.765], ["M9", 614.08, 421.765], ["M9", 614.08, 429.765],
  ["M9", 686.08, 413.765], ["M9", 686.08, 421.765], ["M9", 686.08, 429.765], ["M9", 692.08, 413.765], ["M9", 692.08, 421.765], ["M9", 692.08, 429.765],
  ["M9", 764.08, 413.765], ["M9", 764.08, 421.765], ["M9", 764.08, 429.765], ["M9", 770.08, 413.765], ["M9", 770.08, 421.765], ["M9", 770.08, 429.765],
  ["M9", 2.08, 453.765], ["M9", 2.08, 461.765], ["M9", 2.08, 469.765], ["M9", 8.08, 453.765], ["M9", 8.08, 461.765], ["M9", 8.08, 469.765],
  ["M9", 14.08, 453.765], ["M9", 14.08, 461.765], ["M9", 14.08, 469.765], ["M9", 86.08, 453.765], ["M9", 86.08, 461.765], ["M9", 86.08, 469.765],
  ["M9", 92.08, 453.765], ["M9", 92.08, 461.765], ["M9", 92.08, 469.765], ["M9", 164.08, 453.765], ["M9", 164.08, 461.765], ["M9", 164.08, 469.765],
  ["M9", 170.08, 453.765], ["M9", 170.08, 461.765], ["M9", 170.08, 469.765], ["M9", 242.08, 453.765], ["M9", 242.08, 461.765], ["M9", 242.08, 469.765],
  ["M9", 248.08, 453.765], ["M9", 248.08, 461.765], ["M9", 248.08, 469.765], ["M9", 254.08, 453.765], ["M9", 254.08, 461.765], ["M9", 254.08, 469.765],
  ["M9", 326.08, 453.765], ["M9", 326.08, 461.765], ["M9", 326.08, 469.765], ["M9", 332.08, 453.765], ["M9", 332.08, 461.765], ["M9", 332.08, 469.765],
  ["M9", 404.08, 453.765], ["M9", 404.08, 461.765], ["M9", 404.08, 469.765], ["M9", 410.08, 453.765], ["M9", 410.08, 461.765], ["M9", 410.08, 469.765],
  ["M9", 482.08, 453.765], ["M9", 482.08, 461.765], ["M9", 482.08, 469.765], ["M9", 488.08, 453.765], ["M9", 488.08, 461.765], ["M9", 488.08, 469.765],
  ["M9", 494.08, 453.765], ["M9", 494.08, 461.765], ["M9", 494.08, 469.765], ["M9", 566.08, 453.765], ["M9", 566.08, 461.765], ["M9", 566.08, 469.765],
  ["M9", 572.08, 453.765], ["M9", 572.08, 461.765], ["M9", 572.08, 469.765], ["M9", 644.08, 453.765], ["M9", 644.08, 461.765], ["M9", 644.08, 469.765],
  ["M9", 650.08, 453.765], ["M9", 650.08, 461.765], ["M9", 650.08, 469.765], ["M9", 722.08, 453.765], ["M9", 722.08, 461.765], ["M9", 722.08, 469.765],
  ["M9", 728.08, 453.765], ["M9", 728.08, 461.765], ["M9", 728.08, 469.765], ["M9", 734.08, 453.765], ["M9", 734.08, 461.765], ["M9", 734.08, 469.765],
  ["M9", 44.08, 493.765], ["M9", 44.08, 501.765], ["M9", 44.08, 509.765], ["M9", 50.08, 493.765], ["M9", 50.08, 501.765], ["M9", 50.08, 509.765],
  ["M9", 122.08, 493.765], ["M9", 122.08, 501.765], ["M9", 122.08, 509.765], ["M9", 128.08, 493.765], ["M9", 128.08, 501.765], ["M9", 128.08, 509.765],
  ["M9", 134.08, 493.765], ["M9", 134.08, 501.765], ["M9", 134.08, 509.765], ["M9", 206.08, 493.765], ["M9", 206.08, 501.765], ["M9", 206.08, 509.765],
  ["M9", 212.08, 493.765], ["M9", 212.08, 501.765], ["M9", 212.08, 509.765], ["M9", 284.08, 493.765], ["M9", 284.08, 501.765], ["M9", 284.08, 509.765],
  ["M9", 290.08, 493.765], ["M9", 290.08, 501.765], ["M9", 290.08, 509.765], ["M9", 362.08, 493.765], ["M9", 362.08, 501.765], ["M9", 362.08, 509.765],
  ["M9", 368.08, 493.765], ["M9", 368.08, 501.765], ["M9", 368.08, 509.765], ["M9", 374.08, 493.765], ["M9", 374.08, 501.765], ["M9", 374.08, 509.765],
  ["M9", 446.08, 493.765], ["M9", 446.08, 501.765], ["M9", 446.08, 509.765], ["M9", 452.08, 493.765], ["M9", 452.08, 501.765], ["M9", 452.08, 509.765],
  ["M9", 524.08, 493.765], ["M9", 524.08, 501.765], ["M9", 524.08, 509.765], ["M9", 530.08, 493.765], ["M9", 530.08, 501.765], ["M9", 530.08, 509.765],
  ["M9", 602.08, 493.765], ["M9", 602.08, 501.765], ["M9", 602.08, 509.765], ["M9", 608.08, 493.765], ["M9", 608.08, 501.765], ["M9", 608.08, 509.765],
  ["M9", 614.08, 493.765], ["M9", 614.08, 501.765], ["M9", 614.08, 509.765], ["M9", 686.08, 493.765], ["M9", 686.08, 501.765], ["M9", 686.08, 509.765],
  ["M9", 692.08, 493.765], ["M9", 692.08, 501.765], ["M9", 692.08, 509.765], ["M9", 764.08, 493.765], ["M9", 764.08, 501.765], ["M9", 764.08, 509.765],
  ["M9", 770.08, 493.765], ["M9", 770.08, 501.765], ["M9", 770.08, 509.765],
]
# Feed points end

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
