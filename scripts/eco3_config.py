#!/usr/bin/env python3
"""Estimate, frozen items and goals of the sector error change, from its timing-only pass."""

import argparse
import glob
import gzip
import json
import os
import re
import sys

RUNS = ("func_slow", "func_fast", "shift_slow", "shift_fast")

# Every changed path must clear its floor by this much. The changed nets are all rerouted,
# and ECO 2's routed trim came out up to 1.93 ps below its own timing-only pass.
GUARD_PS = 10.0

# Typical corner of the power figure, and the coupling that ECO 2's tie wires added to their
# neighbours in sign-off's extraction (29.2 fF over 450 um, 2.68 uW of switching power)
VOLTS = 0.7
COUPLING_FF_PER_UM = 29.2 / 450.0
COUPLING_UW_PER_FF = 2.68 / 29.2

BEGIN = "# Frozen items begin"
END = "# Frozen items end"


class ConfigError(Exception):
    pass


def read_table(path):
    rows = []
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ConfigError(f"{path}: unparsed line: {line.strip()}")
            kind, net, slack, start, end = fields
            rows.append({"kind": kind, "net": net, "slack": None if slack == "none" else float(slack),
                         "start": start, "end": end})
    return rows


def read_floors(config):
    """Setup floors of the configuration's margins, in ps, by mode."""
    text = open(config).read()
    floors = {}
    for mode in ("func", "shift"):
        match = re.search(rf'figure = "setup_slack_{mode}_SS_ns"\nmin = ([0-9.]+)', text)
        if not match:
            raise ConfigError(f"{config} has no setup margin for {mode}")
        floors[(mode, "slow")] = float(match.group(1)) * 1000.0
        match = re.search(rf'figure = "hold_slack_{mode}_FF_ns"\nmin = ([0-9.]+)', text)
        if not match:
            raise ConfigError(f"{config} has no hold margin for {mode}")
        floors[(mode, "fast")] = float(match.group(1)) * 1000.0
    return floors


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as activity:
        for line in activity:
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line)
            if not match:
                raise ConfigError(f"{path}: unparsed line: {line.strip()}")
            rates[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
    if not rates:
        raise ConfigError(f"{path} sets no activity")
    return rates


def pin_capacitances(libraries, wanted):
    """Input capacitance in fF of each (cell, pin) from the typical Liberty."""
    found = {}
    for path in sorted(glob.glob(os.path.join(libraries, "*_TT_*.lib*"))):
        cells = {cell for cell, _ in wanted if cell not in {c for c, _ in found}}
        if not cells:
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in cells:
            start = text.find(f"cell ({cell})")
            if start < 0:
                continue
            body = text[start:text.find("\n  cell (", start + 1)]
            for _, pin in [item for item in wanted if item[0] == cell]:
                match = re.search(rf"pin \({pin}\)\s*\{{[^}}]*?\bcapacitance : ([0-9.]+);", body)
                if not match:
                    raise ConfigError(f"{path}: no capacitance for {cell}/{pin}")
                found[(cell, pin)] = float(match.group(1))
    missing = [item for item in wanted if item not in found]
    if missing:
        raise ConfigError(f"no typical Liberty in {libraries} gives {missing}")
    return found


def estimate(args):
    tables = {run: read_table(os.path.join(args.tables, f"estimate_{run}.tsv")) for run in RUNS}
    nets = None
    for run in RUNS:
        with open(os.path.join(args.tables, f"nets_{run}.txt")) as handle:
            listed = handle.read().split()
        if nets is not None and listed != nets:
            raise ConfigError(f"the runs changed different nets: {nets} and {listed}")
        nets = listed
    floors = read_floors(args.config)

    # Slack of every changed path against its floor and guard
    lines = [f"Changed nets ({len(nets)}): {' '.join(nets)}", "",
             f"Timing-only pass, worst path through each changed net, guard {GUARD_PS:.0f} ps:",
             f"{'run':<12} {'net':<40} {'start_ps':>9} {'estimate_ps':>11} {'floor_ps':>9}  result"]
    faults = []
    for run in RUNS:
        mode, corner = run.split("_")
        floor = floors[(mode, corner)]
        start = {row["net"]: row["slack"] for row in tables[run] if row["kind"] == "start"}
        for row in tables[run]:
            if row["kind"] != "estimate":
                continue
            if row["slack"] is None:
                lines.append(f"{run:<12} {row['net']:<40} {'-':>9} {'none':>11} {floor:>9.2f}  no path")
                continue
            passed = row["slack"] >= floor + GUARD_PS
            before = start.get(row["net"])
            lines.append(f"{run:<12} {row['net']:<40} {before if before is not None else '-':>9} "
                         f"{row['slack']:>11.2f} {floor:>9.2f}  {'clears' if passed else 'SHORT'}")
            if not passed:
                faults.append(f"{run} {row['net']} {row['slack']:.2f} ps against {floor + GUARD_PS:.2f}")

    # Power of the new wires and pins, the spares' switching and the neighbours' coupling
    rates = read_activity(args.activity)
    pins = {}
    with open(os.path.join(args.tables, "pins_func_slow.tsv")) as table:
        for line in table:
            if line.startswith("#"):
                continue
            net, inst, pin, direction, _, _, state = line.rstrip("\n").split("\t")
            pins.setdefault(net, []).append((re.sub(r"\\(.)", r"\1", inst), pin, direction, state))
    wire_ff = {}
    wire_um = 0.0
    with open(os.path.join(args.tables, "wires_func_slow.tsv")) as table:
        for line in table:
            if line.startswith("#"):
                continue
            net, _, _, length, _, capacitance = line.rstrip("\n").split("\t")
            wire_ff[net] = wire_ff.get(net, 0.0) + float(capacitance)
            wire_um += float(length)
    masters = {}
    for net_pins in pins.values():
        for inst, pin, direction, state in net_pins:
            if inst.startswith("spare_"):
                masters[inst] = re.sub(r"^spare_\w+?\d+_([a-z]+)\d+$", r"\1", inst)
    kinds = {"nor": "NOR2x1_ASAP7_75t_R", "nand": "NAND2x1_ASAP7_75t_R", "aoi": "AOI21x1_ASAP7_75t_R",
             "inv": "INVx1_ASAP7_75t_R"}
    wanted = set()
    for net_pins in pins.values():
        for inst, pin, direction, state in net_pins:
            if direction == "I" and state == "added" and inst in masters:
                wanted.add((kinds[masters[inst]], pin))
    wanted.add(("SDFHx1_ASAP7_75t_L", "D"))
    caps = pin_capacitances(args.libraries, wanted)

    def rate(net):
        drivers = [(inst, pin) for inst, pin, direction, state in pins[net] if direction == "O" and state == "kept"]
        if drivers:
            key = f"{drivers[0][0]}.{drivers[0][1]}"
            if key not in rates:
                raise ConfigError(f"no activity for {key}")
            return rates[key]
        return None

    status_rate = rates["m_axis_tlast"]
    data_rate = rates[f"{args.register}.D"] + status_rate
    # The tap lists the data net first, then the zero, framing and CRC nets
    cause_rate = sum(rate(net) for net in nets[1:4])
    lines += ["", "Power estimate at TT, 0.7 V, from the 1.2 top's sign-off activity:",
              f"{'net':<40} {'toggles/s':>11} {'added_fF':>9} {'uW':>8}"]
    total_uw = 0.0
    for net in nets:
        added = wire_ff.get(net, 0.0)
        for inst, pin, direction, state in pins[net]:
            if direction == "I" and state == "added":
                master = kinds[masters[inst]] if inst in masters else "SDFHx1_ASAP7_75t_L"
                added += caps[(master, pin)]
        toggles = rate(net)
        if toggles is None:
            toggles = data_rate if "data27" in net else cause_rate
        if net.startswith("spare_"):
            toggles = 0.0
        switching = 0.5 * added * 1e-15 * VOLTS ** 2 * toggles * 1e6
        # The spares' own switching, taken as equal to that of the net that each drives
        own = switching if not any(state == "kept" for *_, state in pins[net]) else 0.0
        total_uw += switching + own
        lines.append(f"{net:<40} {toggles:>11.4g} {added:>9.2f} {switching + own:>8.3f}")
    coupling_uw = wire_um * COUPLING_FF_PER_UM * COUPLING_UW_PER_FF
    total_uw += coupling_uw
    lines.append(f"{'coupling of ' + format(wire_um, '.1f') + ' um of new wire':<40} {'':>11} {'':>9} "
                 f"{coupling_uw:>8.3f}")
    lines.append(f"{'total':<40} {'':>11} {'':>9} {total_uw:>8.3f}")

    report = json.load(open(args.start_report))
    start_mw = report["figures"]["power_mw"]
    if isinstance(start_mw, dict):
        start_mw = start_mw["value"]
    ceiling = start_mw + max(2 * total_uw / 1000.0, 0.01)
    lines += ["", f"Start power {start_mw:.6f} mW, goal at most {ceiling:.6f} mW "
              f"(the greater of twice the estimate and 0.01 mW above the start)"]
    return nets, faults, ceiling, lines


def frozen_block(args, nets, ceiling):
    return "\n".join([
        BEGIN,
        "# Written by scripts/eco3_config.py from the estimate before the layout",
        f"# Changed nets: {' '.join(nets)}",
        "[frozen]",
        f'start = "{args.start_def}"',
        'keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]',
        'layers = ["V7", "M8", "V8", "M9"]',
        "",
        "# Wiring alone: no cell is added, removed, moved or resized",
        "[[goal]]", 'figure = "cells_added"', "max = 0", "",
        "[[goal]]", 'figure = "cells_removed"', "max = 0", "",
        "[[goal]]", 'figure = "cells_moved"', "max = 0", "",
        "[[goal]]", 'figure = "cells_resized"', "max = 0", "",
        "# Twice the changed nets",
        "[[goal]]", 'figure = "nets_rerouted"', f"max = {2 * len(nets)}", "",
        "# Release 1.2's power and twice the estimated increase, at least 0.01 mW",
        "[[goal]]", 'figure = "power_mw"', f"max = {ceiling!r}",
        END,
    ])


def compare(args):
    """Print each changed path's estimate beside its routed slack."""
    print(f"{'run':<12} {'net':<40} {'estimate_ps':>11} {'layout_ps':>10} {'change_ps':>10}")
    for run in RUNS:
        estimated = {row["net"]: row["slack"] for row in read_table(os.path.join(args.tables, f"estimate_{run}.tsv"))
                     if row["kind"] == "estimate"}
        for row in read_table(os.path.join(args.layout, f"estimate_{run}.tsv")):
            before = estimated.get(row["net"])
            if row["slack"] is None or before is None:
                print(f"{run:<12} {row['net']:<40} {before if before is not None else 'none':>11} "
                      f"{row['slack'] if row['slack'] is not None else 'none':>10}")
                continue
            print(f"{run:<12} {row['net']:<40} {before:>11.2f} {row['slack']:>10.2f} {row['slack'] - before:>10.2f}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="folder of the timing-only pass")
    parser.add_argument("--config", help="sign-off configuration of the change")
    parser.add_argument("--start-def", help="routed DEF of the start layout")
    parser.add_argument("--start-report", help="sign-off report of the start layout, for its power")
    parser.add_argument("--activity", help="sign-off activity of the start layout")
    parser.add_argument("--libraries", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM"))
    parser.add_argument("--register", default="u_collector.gen_data[27]$_DFFE_PP_")
    parser.add_argument("--estimate", help="file for the estimate's text")
    parser.add_argument("--check", action="store_true", help="compare the configuration with the estimate")
    parser.add_argument("--layout", help="folder of the routed layout's tables")
    parser.add_argument("--compare", action="store_true", help="compare the estimate with the layout")
    args = parser.parse_args()

    try:
        if args.compare:
            return compare(args)
        for name in ("config", "start_def", "start_report", "activity"):
            if getattr(args, name) is None:
                raise ConfigError(f"--{name.replace('_', '-')} is required")
        nets, faults, ceiling, lines = estimate(args)
    except (ConfigError, OSError, KeyError, ValueError) as error:
        print(f"config: FAIL: {error}")
        return 1
    print("\n".join(lines))
    if args.estimate:
        with open(args.estimate, "w") as out:
            out.write("\n".join(lines) + "\n")
    if faults:
        print("config: FAIL: estimated slack short of floor and guard: " + "; ".join(faults))
        return 1

    block = frozen_block(args, nets, ceiling)
    text = open(args.config).read()
    match = re.search(re.escape(BEGIN) + r".*?" + re.escape(END), text, re.S)
    if args.check:
        if not match or match.group(0) != block:
            print(f"config: FAIL: the frozen items of {args.config} differ from the estimate's")
            return 1
        print(f"config: {args.config} matches the estimate")
        return 0
    if match:
        text = text[:match.start()] + block + text[match.end():]
    else:
        text = text.rstrip("\n") + "\n\n# ECO 3 starts from the routed 1.2 top\n" + block + "\n"
    with open(args.config, "w") as out:
        out.write(text)
    print(f"config: wrote the frozen items and goals into {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
