#!/usr/bin/env python3
"""Routed-stage results against the pending list."""

import argparse
import fnmatch
import re
import sys
import tempfile
from pathlib import Path

FIGURE = re.compile(r"^figure (\w+) (-?[0-9.]+(?:e[-+]?[0-9]+)?)$")
REQUIRED = ("setup_worst_slack_ps", "hold_worst_slack_ps", "router_violations")


def read_figures(log):
    """Last value of each figure line in a stage log."""
    figures = {}
    for line in Path(log).read_text().splitlines():
        match = FIGURE.match(line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
        elif line.startswith("figure "):
            raise ValueError(f"unparsed figure line in {log}: {line!r}")
    return figures


def pending_keys(path):
    """Keys of the rows in a pending list; a missing list has none."""
    if not Path(path).exists():
        return []
    keys = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(level, check, keys):
    return any(fnmatch.fnmatch(f"{level}:{check}", key) or fnmatch.fnmatch(f"{level}:{check}:x", key)
               for key in keys)


def check(level, log, pending):
    print(f"check_route: {level} from {log}")
    if not Path(log).exists():
        return [f"{log} is missing"]
    figures = read_figures(log)
    faults = [f"no {name} figure in {log}" for name in REQUIRED if name not in figures]
    if faults:
        return faults
    keys = pending_keys(pending)
    for name in REQUIRED:
        print(f"check_route:   {name} {figures[name]:g}")
    if figures["router_violations"] > 0:
        faults.append(f"{figures['router_violations']:g} router violations")
    for name in ("setup_worst_slack_ps", "hold_worst_slack_ps"):
        if figures[name] < 0:
            if listed(level, "slack", keys):
                print(f"check_route:   {name} is negative, listed as pending")
            else:
                faults.append(f"{name} is {figures[name]:g} and no pending row lists {level}:slack")
    return faults


def selftest():
    """A clean log passes; a negative slack, a violation and a cut log each fail."""
    good = "figure setup_worst_slack_ps 12.0\nfigure hold_worst_slack_ps 1.5\nfigure router_violations 0\n"
    cases = {
        "clean": (good, "", True),
        "negative setup": (good.replace("12.0", "-3.2"), "", False),
        "negative setup, listed": (good.replace("12.0", "-3.2"), "x:slack  waiting for an ECO\n", True),
        "violations": (good.replace("violations 0", "violations 4"), "", False),
        "no hold figure": (good.replace("figure hold_worst_slack_ps 1.5\n", ""), "", False),
        "unparsed": (good + "figure setup_worst_slack_ps n/a\n", "", False),
    }
    wrong = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, (text, rows, passes) in cases.items():
            log = Path(folder) / "route.log"
            pending = Path(folder) / "pending"
            log.write_text(text)
            pending.write_text(rows)
            try:
                faults = check("x", log, pending)
            except ValueError as error:
                faults = [str(error)]
            outcome = "passes" if not faults else "fails"
            print(f"check_route: selftest {name}: {outcome}")
            if (not faults) != passes:
                wrong += 1
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("runs", nargs="*", help="LEVEL=ROUTE_LOG")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.runs:
        parser.error("no LEVEL=ROUTE_LOG given")
    failed = 0
    for run in args.runs:
        level, _, log = run.partition("=")
        try:
            faults = check(level, log, args.pending)
        except ValueError as error:
            faults = [str(error)]
        for fault in faults:
            print(f"check_route: FAIL {level}: {fault}")
        failed |= bool(faults)
    print("check_route: FAIL" if failed else "check_route: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
