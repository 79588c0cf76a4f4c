#!/usr/bin/env bash
# Simulator command line for the scan and reset checks
#
# tools/sim.sh rtl|netlist TOP FILELIST [+PLUSARG...]
set -euo pipefail

mode=$1
top=$2
files=$3
shift 3
sim=${SIM:-poppy}
threads=${THREADS:-4}

command -v "$sim" >/dev/null || { echo "sim: $sim is not installed"; exit 1; }
test -f "$files" || { echo "sim: $files is missing"; exit 1; }

options=(sim --top "$top" --threads "$threads" --build-threads "$threads" --seed "${SEED:-1}" -f "$files")

# Run netlists without the cells' timing checks, from an unknown start
case $mode in
    rtl) ;;
    netlist) options+=(-nospecify) ;;
    *) echo "sim: mode $mode is neither rtl nor netlist"; exit 1 ;;
esac

exec "$sim" "${options[@]}" "$@"
