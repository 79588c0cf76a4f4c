#!/usr/bin/env python3
"""Tables of the ECO 4 downsizing pass: rounds, swaps by type and unit, and slack before and after."""

import argparse
import ast
import collections
import glob
import os
import shlex
import subprocess
import sys

from eco4_estimate import read_table

RUNS = [("func", "slow", "max"), ("shift", "slow", "max"), ("func", "fast", "min"), ("shift", "fast", "min")]
FLOORS = {"func_slow": 40.0, "func_fast": 5.0, "shift_fast": 5.0}


def progress(message):
    print(f"estimate_report: {message}", flush=True)


def read_power(path):
    return {name: (cell, float(total)) for name, cell, _, _, _, total in read_table(path, 6)}


def rst_table(header, rows):
    cells = [header] + [[str(item) for item in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def start_slacks(args, nets_path):
    """Slack of the same nets on the start layout, with no swap and the extracted wires"""
    empty = os.path.join(args.out, "no_swaps.tsv")
    with open(empty, "w") as out:
        out.write("# instance\tnew_master\n")
    slacks = {}
    for mode, corner, _ in RUNS:
        tag = f"{mode}_{corner}"
        folder = os.path.join(args.out, "start")
        os.makedirs(folder, exist_ok=True)
        env = dict(os.environ, ESTIMATE_PASS="check", SIGNOFF_MODE=mode, CORNER=corner, ESTIMATE_DIR=folder,
                   ESTIMATE_SWAPS=empty, ESTIMATE_NETS=nets_path, ESTIMATE_SPEF="", ECO_START=args.start_db,
                   ECO_SPEF=args.start_spef)
        log = os.path.join(folder, f"check_{tag}.log")
        with open(log, "w") as out:
            status = subprocess.run(shlex.split(args.sta) + [args.script], env=env, stdout=out,
                                    stderr=subprocess.STDOUT)
        if status.returncode != 0:
            sys.exit(f"estimate_report: FAIL, the start pass {tag} failed, see {log}")
        slacks[tag] = {net: (kind, None if slack == "unconstrained" else float(slack))
                       for net, kind, _, slack in read_table(os.path.join(folder, f"slack_{tag}.tsv"), 4)}
        progress(f"start {tag}: {len(slacks[tag])} nets timed")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the downsizing pass")
    parser.add_argument("--units", required=True, help="instance_units.tsv of the power breakdown")
    parser.add_argument("--sta", required=True, help="command that runs a timing script, the script's path appended")
    parser.add_argument("--script", default="flow/ldpc_engine/eco4_estimate.tcl")
    parser.add_argument("--start-db", required=True)
    parser.add_argument("--start-spef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Last round, whose swaps are the list
    rounds = sorted([path for path in glob.glob(os.path.join(args.work, "round*")) if os.path.isdir(path)], key=lambda path: int(path.rsplit("round", 1)[1]))
    if not rounds:
        sys.exit(f"estimate_report: FAIL, no rounds in {args.work}")
    last = rounds[-1]
    swaps = dict(read_table(os.path.join(last, "swaps.tsv"), 2))
    listed = {name: (master, new) for name, master, new in read_table(os.path.join(args.work, "swaps.tsv"), 3)}
    if {name: new for name, (master, new) in listed.items()} != swaps:
        sys.exit(f"estimate_report: FAIL, the list differs from the swaps of {last}")
    progress(f"{len(swaps)} swaps in {last}")

    # Power of every instance before and after, on the start wires
    before = read_power(os.path.join(args.work, "final", "power_before_func_typ.tsv"))
    after = read_power(os.path.join(args.work, "final", "power_after_func_typ.tsv"))
    if set(before) != set(after):
        sys.exit("estimate_report: FAIL, the power tables hold different instances")
    units = {name: (kind, unit_list.split(" ")) for name, kind, unit_list in read_table(args.units, 3)}
    missing = sorted(set(before) - set(units))
    if missing:
        sys.exit(f"estimate_report: FAIL, {len(missing)} instances without a unit, first {missing[:3]}")
    saving = {name: (before[name][1] - after[name][1]) * 1e3 for name in before}
    total_saving = sum(saving.values())
    own_saving = sum(saving[name] for name in swaps)
    progress(f"saving {total_saving:.4f} mW, {own_saving:.4f} mW in the swapped cells themselves")

    # By type
    by_type = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, new) in listed.items():
        entry = by_type[(master, new)]
        entry[0] += 1
        entry[1] += saving[name]
    rows = [(master, new, count, f"{value:.4f}") for (master, new), (count, value) in
            sorted(by_type.items(), key=lambda item: -item[1][1])]
    rows.append(("Drivers of the swapped cells' inputs", "", "", f"{total_saving - own_saving:.4f}"))
    rows.append(("Total", "", len(listed), f"{total_saving:.4f}"))
    type_table = rst_table(["Cell", "Resized to", "Cells", "Saving mW"], rows)

    # By unit, each instance's saving split as the breakdown splits its power
    by_unit = collections.defaultdict(lambda: [0.0, 0.0])
    for name, value in saving.items():
        kind, unit_list = units[name]
        for unit in unit_list:
            by_unit[unit][1] += value / len(unit_list)
            if name in swaps:
                by_unit[unit][0] += 1.0 / len(unit_list)
    rows = [(unit, f"{count:.0f}", f"{value:.4f}") for unit, (count, value) in
            sorted(by_unit.items(), key=lambda item: -item[1][1]) if count >= 0.5 or abs(value) >= 0.00005]
    rows.append(("Total", len(swaps), f"{sum(value for _, value in by_unit.values()):.4f}"))
    unit_table = rst_table(["Unit", "Cells resized", "Saving mW"], rows)

    # Slack of every rerouted net and every net beside one, on the start and as estimated
    nets_path = os.path.join(last, "nets.tsv")
    start = start_slacks(args, nets_path)
    rows = []
    detail = open(os.path.join(args.out, "slack_by_net.tsv"), "w")
    detail.write("# run\tnet\tkind\tstart_ps\testimate_ps\n")
    misses = 0
    for mode, corner, side in RUNS:
        tag = f"{mode}_{corner}"
        estimate = {net: (kind, None if slack == "unconstrained" else float(slack))
                    for net, kind, _, slack in read_table(os.path.join(last, f"slack_{tag}.tsv"), 4)}
        for kind in ("rerouted", "beside"):
            nets = [net for net, (net_kind, _) in estimate.items() if net_kind == kind]
            pairs = [(start[tag][net][1], estimate[net][1]) for net in nets
                     if estimate[net][1] is not None and start[tag][net][1] is not None]
            for net in nets:
                detail.write(f"{tag}\t{net}\t{kind}\t{start[tag][net][1]}\t{estimate[net][1]}\n")
            floor = FLOORS.get(tag) if (kind == "rerouted" or tag.endswith("_fast")) else None
            below = sum(1 for _, value in pairs if floor is not None and value < floor)
            misses += below
            worst_start = min((value for value, _ in pairs), default=None)
            worst_estimate = min((value for _, value in pairs), default=None)
            largest_loss = min((estimate_value - start_value for start_value, estimate_value in pairs), default=None)
            rows.append((f"{mode} {'SS' if corner == 'slow' else 'FF'}", "setup" if side == "max" else "hold", kind,
                         len(nets), len(nets) - len(pairs),
                         "" if worst_start is None else f"{worst_start:+.2f}",
                         "" if worst_estimate is None else f"{worst_estimate:+.2f}",
                         "" if largest_loss is None else f"{largest_loss:+.2f}",
                         "" if floor is None else f"{floor:+.0f}", below))
    detail.close()
    slack_table = rst_table(["Mode", "Check", "Nets", "Count", "Untimed", "Start worst ps", "Estimate worst ps",
                             "Largest change ps", "Floor ps", "Below"], rows)

    # Worst slack of the whole engine, on the start and with the swaps
    def worst(log):
        with open(log) as text:
            for line in text:
                if line.startswith("figure worst_slack_"):
                    return float(line.split()[2])
        sys.exit(f"estimate_report: FAIL, no worst slack in {log}")

    rows = []
    for mode, corner, side in RUNS:
        tag = f"{mode}_{corner}"
        start_value = worst(os.path.join(args.out, "start", f"check_{tag}.log"))
        estimate_value = worst(os.path.join(last, f"check_{tag}.log"))
        rows.append((f"{mode} {'SS' if corner == 'slow' else 'FF'}", "setup" if side == "max" else "hold",
                     f"{start_value:+.2f}", f"{estimate_value:+.2f}"))
    engine_table = rst_table(["Mode", "Check", "Start ps", "Estimate ps"], rows)

    history = read_table(os.path.join(args.work, "rounds.tsv"), 6)
    def misses_text(found):
        counts = ast.literal_eval(found)
        names = {"setup": "setup", "hold": "hold", "limit": "limits"}
        return ", ".join(f"{names[key]} {value:,}" for key, value in counts.items()) or "none"

    round_table = rst_table(["Round", "Swaps", "Nets rerouted", "Nets beside", "Misses", "Saving mW"],
                            [(number, f"{int(swaps_count):,}", f"{int(rerouted):,}", f"{int(beside):,}",
                              misses_text(found), f"{float(value):.4f}")
                             for number, swaps_count, rerouted, beside, found, value in history])

    with open(os.path.join(args.out, "tables.rst"), "w") as out:
        out.write(f"Written by scripts/eco4_estimate_report.py from {args.work}\n\n")
        for title, table in (("Rounds", round_table), ("Swaps by cell", type_table), ("Swaps by unit", unit_table),
                             ("Slack of the rerouted nets and the nets beside them", slack_table),
                             ("Worst slack of the engine", engine_table)):
            out.write(f"{title}\n\n{table}\n")
    print(open(os.path.join(args.out, "tables.rst")).read())
    if misses:
        progress(f"FAIL, {misses} nets below their floor")
        return 1
    progress(f"PASS, every rerouted net and every net beside one above its floor; tables in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
