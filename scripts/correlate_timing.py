#!/usr/bin/env python3
"""Flow slack against sign-off's at the worst endpoints"""

import argparse
import fnmatch
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
TCL = REPO / "scripts" / "correlate_timing.tcl"
CORNERS = ("SS", "TT", "FF")
CHECKS = {"max": "setup", "min": "hold"}

# Endpoints allowed past the bound, each with its cause: (corner, check, endpoint pattern, cause).
# The router's timer gives the OA331x1, OA332x1, OA332x2 and AO332x1 stages of these merge paths
# 4 to 8 ps more delay each than OpenSTA does at SS. OpenSTA on the same netlist, parasitics and
# constraints gives sign-off's slack within 0.1 ps, so the extraction is not the cause.
TIMER = "the router's timer is slower than OpenSTA on OA331, OA332 and AO332 stages"
KNOWN = [
    ("SS", "setup", "g_lane[[]6].u_merge.votes_c[[]6]$_DFF_P_/D", TIMER),
    ("SS", "setup", "g_lane[[]6].u_merge.later_b[[]0]$_DFF_P_/D", TIMER),
    ("SS", "setup", "g_lane[[]5].u_merge.later_b[[]1]$_DFF_P_/D", TIMER),
]

# Exit codes: bound met, bound missed, could not run
MET, MISSED, BROKEN = 0, 1, 2


class Broken(Exception):
    pass


def read_signoff(table, count):
    """Worst setup and hold endpoints of sign-off's per-endpoint table, in ps, and its reference pin."""
    if not table.is_file():
        raise Broken(f"{table} is missing")
    rows = {"max": {}, "min": {}}
    reference = None
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) >= 4:
            reference = (fields[2], float(fields[3]) * 1000.0)
        if fields[0] != "slack":
            continue
        if len(fields) < 7 or fields[1] not in rows:
            raise Broken(f"{table}:{number}: unparsed slack row {line!r}")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise Broken(f"{table}:{number}: unparsed slack {fields[4]!r}")
        endpoint = fields[5]
        kept = rows[fields[1]].get(endpoint)
        if kept is None or slack < kept[0]:
            rows[fields[1]][endpoint] = (slack, fields[2], fields[6])
    worst = {}
    for side, ends in rows.items():
        if len(ends) < count:
            raise Broken(f"{table} has {len(ends)} {CHECKS[side]} endpoints, fewer than {count}")
        worst[side] = sorted(ends.items(), key=lambda item: (item[1][0], item[0]))[:count]
    return worst, reference


def run_flow(args, corner, worst, folder):
    """Slack of the flow's own session at each endpoint, in ps, with the session's figures."""
    folder.mkdir(parents=True, exist_ok=True)
    endpoints = folder / "endpoints.tsv"
    with endpoints.open("w") as out:
        for side, ends in worst.items():
            for endpoint, _ in ends:
                out.write(f"{side}\t{endpoint}\n")
    result = folder / "flow.tsv"
    result.unlink(missing_ok=True)
    environment = dict(os.environ, CORRELATE_CORNER=corner, CORRELATE_MODE="func",
                       CORRELATE_NETLIST=str(args.netlist), CORRELATE_SPEF=str(args.spef),
                       CORRELATE_SDC=str(args.sdc), CORRELATE_ENDPOINTS=str(endpoints),
                       CORRELATE_OUT=str(result), THREADS=str(args.threads))
    log = folder / "sta.log"
    command = shlex.split(args.sta) + [str(TCL)]
    start = time.time()
    with log.open("w") as out:
        try:
            status = subprocess.run(command, cwd=REPO, env=environment, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Broken(f"{corner}: the timing session passed {args.timeout} s, see {log}")
    lines = log.read_text().splitlines()
    if status != 0 or not result.is_file():
        tail = "\n".join(lines[-10:])
        raise Broken(f"{corner}: the timing session ended with exit {status}, see {log}\n{tail}")
    figures = {}
    notes = []
    for line in lines:
        if line.startswith("figure "):
            _, name, value = line.split()
            figures[name] = float(value)
        elif line.startswith("correlate: "):
            notes.append(line)
    slack = {"max": {}, "min": {}}
    for number, line in enumerate(result.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in slack:
            raise Broken(f"{result}:{number}: unparsed line {line!r}")
        try:
            slack[fields[0]][fields[1]] = (float(fields[2]), fields[3])
        except ValueError:
            raise Broken(f"{corner}: {CHECKS[fields[0]]} endpoint {fields[1]} is {fields[2]} in the flow's session")
    print(f"correlate: {corner} timed in {time.time() - start:.0f} s")
    return slack, figures, notes


def known_cause(corner, side, endpoint):
    for pattern_corner, check, pattern, cause in KNOWN:
        if fnmatch.fnmatchcase(corner, pattern_corner) and check == CHECKS[side] and \
                fnmatch.fnmatchcase(endpoint, pattern):
            return cause
    return None


def compare(args):
    """Print the table and the worst difference of each corner and check; return the exit code."""
    rows = []
    summary = []
    for corner in args.corners:
        table = args.signoff / "func" / corner / "sta.tsv"
        worst, reference = read_signoff(table, args.count)
        print(f"correlate: {corner}, worst {args.count} setup and {args.count} hold endpoints from {table}")
        if reference:
            print(f"correlate: {corner} sign-off reference pin {reference[0]} at {reference[1]:.2f} ps")
        flow, figures, notes = run_flow(args, corner, worst, args.out / corner)
        for note in notes:
            print(f"correlate: {corner} {note.removeprefix('correlate: ')}")
        for name, value in figures.items():
            print(f"figure {corner}_{name} {value:.2f}")
        for side, ends in worst.items():
            largest = None
            unlisted = None
            for endpoint, (signoff_ps, kind, start) in ends:
                if endpoint not in flow[side]:
                    raise Broken(f"{corner}: the flow's session did not report {endpoint}")
                flow_ps, flow_start = flow[side][endpoint]
                difference = flow_ps - signoff_ps
                cause = known_cause(corner, side, endpoint) if abs(difference) > args.bound else None
                over = abs(difference) > args.bound and cause is None
                rows.append((corner, CHECKS[side], endpoint, signoff_ps, flow_ps, difference,
                             "over" if over else (cause or ""), start if start == flow_start else f"{start} | {flow_start}"))
                if largest is None or abs(difference) > abs(largest[1]):
                    largest = (endpoint, difference)
                if cause is None and (unlisted is None or abs(difference) > abs(unlisted[1])):
                    unlisted = (endpoint, difference)
            summary.append((corner, CHECKS[side], largest, unlisted))

    print(f"{'corner':6} {'check':5} {'endpoint':60} {'sign-off ps':>11} {'flow ps':>9} {'diff ps':>8}  note")
    for corner, check, endpoint, signoff_ps, flow_ps, difference, note, start in rows:
        print(f"{corner:6} {check:5} {endpoint:60} {signoff_ps:11.2f} {flow_ps:9.2f} {difference:8.2f}  {note}")
    with (args.out / "table.tsv").open("w") as out:
        out.write("corner\tcheck\tendpoint\tsignoff_ps\tflow_ps\tdifference_ps\tnote\tstartpoint\n")
        for row in rows:
            out.write("\t".join(f"{value:.3f}" if isinstance(value, float) else value for value in row) + "\n")

    print("correlate: worst difference of each corner and check (flow less sign-off), of all and of those not listed")
    for corner, check, largest, unlisted in summary:
        print(f"correlate: {corner} {check} {largest[1]:+.2f} ps at {largest[0]}, "
              f"not listed {unlisted[1]:+.2f} ps at {unlisted[0]}")
        print(f"figure {corner}_{check}_worst_difference_ps {largest[1]:.2f}")
        print(f"figure {corner}_{check}_worst_unlisted_difference_ps {unlisted[1]:.2f}")
    over = [row for row in rows if row[6] == "over"]
    listed = [row for row in rows if row[6] not in ("", "over")]
    for row in listed:
        print(f"correlate: {row[0]} {row[1]} {row[5]:+.2f} ps at {row[2]}, listed: {row[6]}")
    if over:
        print(f"correlate: FAIL, {len(over)} of {len(rows)} endpoints differ by more than {args.bound} ps")
        return MISSED
    print(f"correlate: PASS, {len(rows) - len(listed)} of {len(rows)} endpoints within {args.bound} ps"
          f"{f', {len(listed)} past it with a listed cause' if listed else ''}")
    return MET


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's timing folder (OUT/timing)")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, default=REPO / "constraints" / "ldpc_engine.sdc")
    parser.add_argument("--sta", required=True, help="command that runs a timing script, the script's path appended")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--bound", type=float, default=1.0, help="largest difference in ps")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each timing session")
    parser.add_argument("--selftest", action="store_true",
                        help="pass only where the bound is missed, for parasitics known to be wrong")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for path in (args.netlist, args.spef, args.sdc):
        if not path.is_file():
            print(f"correlate: FAIL, {path} is missing")
            return BROKEN
    try:
        status = compare(args)
    except Broken as error:
        print(f"correlate: FAIL, {error}")
        return BROKEN
    if args.selftest:
        if status == MISSED:
            print(f"correlate: self-test PASS, {args.spef} misses the {args.bound} ps bound")
            return MET
        print(f"correlate: self-test FAIL, {args.spef} meets the {args.bound} ps bound")
        return MISSED
    return status


if __name__ == "__main__":
    sys.exit(main())
