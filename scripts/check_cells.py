#!/usr/bin/env python3
"""Threshold-voltage share and sequential cells of gate netlists."""

import re
import sys
from collections import Counter

MAX_SLVT_SHARE = 0.25
ALLOWED_SEQUENTIAL = {
    "DFFHQNx1_ASAP7_75t_L", "DFFHQNx2_ASAP7_75t_L", "DFFHQNx3_ASAP7_75t_L",
    "SDFHx1_ASAP7_75t_L", "SDFHx2_ASAP7_75t_L", "SDFHx3_ASAP7_75t_L", "SDFHx4_ASAP7_75t_L",
    "ICGx1_ASAP7_75t_L",
}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
BLOCKS = re.compile(r"^(fakeram7_\w+|ldpc_engine)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(\[\d+\])?)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def count_cells(path):
    """Count instances by master in a flat gate netlist."""
    masters = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1
    return masters


def check(path):
    print(f"check_cells: reading {path}")
    masters = count_cells(path)
    faults = []
    unknown = sorted(m for m in masters if not STANDARD_CELL.search(m) and not BLOCKS.match(m))
    if unknown:
        faults.append(f"unknown masters {', '.join(unknown[:5])}")
    cells = sum(n for m, n in masters.items() if STANDARD_CELL.search(m))
    if cells == 0:
        faults.append("no standard cell found")
        return faults
    slvt = sum(n for m, n in masters.items() if m.endswith("_ASAP7_75t_SL"))
    share = slvt / cells
    print(f"check_cells:   {cells} cells, {slvt} SLVT ({100 * share:.1f}%), "
          f"blocks {sum(n for m, n in masters.items() if BLOCKS.match(m))}")
    if share > MAX_SLVT_SHARE:
        faults.append(f"SLVT share {100 * share:.1f}% is over {100 * MAX_SLVT_SHARE:.0f}%")
    for master in sorted(m for m in masters if SEQUENTIAL.match(m)):
        print(f"check_cells:   {master} {masters[master]}")
        if master not in ALLOWED_SEQUENTIAL:
            faults.append(f"{masters[master]} {master}, which has no LVT scan twin or is no ICGx1")
    return faults


def main(paths):
    if not paths:
        print("usage: check_cells.py NETLIST..", file=sys.stderr)
        return 2
    failed = 0
    for path in paths:
        try:
            faults = check(path)
        except OSError as error:
            faults = [str(error)]
        for fault in faults:
            print(f"check_cells: FAIL {path}: {fault}")
        failed += bool(faults)
        if not faults:
            print(f"check_cells: PASS {path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
