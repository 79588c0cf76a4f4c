#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
#
# tools/equiv.sh LEVEL NETLIST FILELIST OUT [BOX]
set -euo pipefail

level=$1
netlist=$2
files=$3
out=$4
box=${5:-}
threads=${THREADS:-4}

synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}
for command in "$synth" "$equiv" python3; do
    command -v "$command" >/dev/null || { echo "equiv: $command is not installed"; exit 1; }
done
test -f "$netlist" || { echo "equiv: $netlist is missing"; exit 1; }
mkdir -p "$out/in"
# The checker refuses paths through links, so work in the real folder
out=$(realpath "$out")

# Slow-corner libraries, as synthesis reads them
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
flavors=${EQUIV_FLAVORS:-LVT SLVT}
libraries=("$nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")
for vt in $flavors; do
    libraries+=("$nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
                "$nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
                "$nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
                "$nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
# Release 1.2's spare cells, flops among them, are RVT
if [[ " $flavors " == *" RVT "* ]]; then
    libraries+=("$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
fi
libraries+=("$nldm/fakeram7_256x256.lib")
library_words=()
for library in "${libraries[@]}"; do
    library_words+=(--lib "$library")
done

# Write the reference without the scan outputs, which the layout rewires
echo "equiv: reference of $level"
mapfile -t sources < "$files"
"$synth" ref --top "$level" "${library_words[@]}" ${box:+--blackbox "$box"} --remove-port scan_out \
    -o "$out/in/ref.v" --findings "$out/in/ref.findings" "${sources[@]}" > "$out/ref.log" 2>&1 \
    || { tail -n 20 "$out/ref.log"; exit 1; }

# Copy the netlist with scan_out turned into an inner wire
python3 - "$netlist" "$out/in/net.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
if not header or not re.search(r"\bscan_out\b", header.group(1)):
    sys.exit("equiv: no scan_out port in the netlist's header")
ports = re.sub(r",?\s*\bscan_out\b", "", header.group(1), count=1).lstrip(", \n")
text = text[:header.start(1)] + ports + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
if count != 1:
    sys.exit("equiv: no scan_out declaration in the netlist")
open(sys.argv[2], "w").write(text)
EOF

# Job: scan held off, several clocks without the pulse rule
clocks=core_clk
control=""
if [ "$level" = hosur_ldpc ]; then
    clocks="core_clk, apb_clk"
    control="control_rule: off"
fi
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $level
verilog_design2_top: $level
liberty_files: [${quoted%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [$clocks]
constants: {scan_en: 0}
$control
report_json: report.json
log_file: equiv.log
threads: $threads
budget_wall_s: 3600
EOF

echo "equiv: proving $netlist against the RTL"
cd "$out"
status=0
"$equiv" --config job.yaml > verdict.txt 2>&1 || status=$?
grep -h "Verdict" verdict.txt || tail -n 5 verdict.txt
exit $status
