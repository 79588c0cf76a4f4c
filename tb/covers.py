#!/usr/bin/env python3
"""Cover counts of the RTL's assertion covers over every bench run."""

import argparse
import json
import os
import re
import subprocess
import sys

LEVELS = {"ldpc_engine": "designs/ldpc_engine.json", "hosur_ldpc": "design.json"}

# Covers that the plan asks the benches to hit, by a word of their label
REQUIRED = {
    "bank select": "bank_select",
    "read-write collision": "collision",
    "unload against write-back": "unload",
    "write-through": "write_through",
    "zero stop with words in flight": "zero_stop",
}

# Kit cells that the RTL instantiates, and the models that stand in for them here
CELL_MODELS = ["tb/models/icg_cell.sv"]

COVER_RE = re.compile(r"^\s*(?:(\w+)\s*:\s*)?cover\s+property\b")
LINE_RE = re.compile(r"^C '(.*)' (\d+)$")


class CoverError(Exception):
    pass


def source_covers(files):
    """Every cover property in the RTL, as (file, line, label)."""
    found = []
    for path in files:
        with open(path) as handle:
            for number, text in enumerate(handle, 1):
                match = COVER_RE.match(text)
                if match:
                    found.append((path, number, match.group(1) or ""))
    return found


def parse_coverage(path):
    """Count per (file, line) of the user covers in one coverage file."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CoverError(f"{path}: coverage data missing or empty")
    counts = {}
    labels = {}
    with open(path, encoding="latin-1") as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# SystemC::Coverage"):
        raise CoverError(f"{path}: no coverage header")
    for number, text in enumerate(lines[1:], 2):
        if not text.strip():
            continue
        match = LINE_RE.match(text)
        if not match:
            raise CoverError(f"{path}:{number}: cannot parse '{text[:80]}'")
        fields = {}
        for item in match.group(1).split("\x01")[1:]:
            key, sep, value = item.partition("\x02")
            if not sep:
                raise CoverError(f"{path}:{number}: cannot parse field '{item[:40]}'")
            fields[key] = value
        if "f" not in fields or "l" not in fields or "t" not in fields:
            raise CoverError(f"{path}:{number}: point without file, line or type")
        if fields["t"] != "user":
            continue
        key = (os.path.normpath(fields["f"]), int(fields["l"]))
        counts[key] = counts.get(key, 0) + int(match.group(2))
        labels[key] = fields.get("o", "")
    return counts, labels


def build_and_run(level, out, jobs):
    """Build a level's bench with user coverage and run each plusargs entry."""
    with open(LEVELS[level]) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    obj = os.path.join(out, level, "obj")
    os.makedirs(obj, exist_ok=True)
    sources = design["files"] + [path for path in CELL_MODELS if path not in bench["files"]] + bench["files"]
    command = ["verilator", "--binary", "--timing", "--coverage-user", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(jobs), "--build-jobs", str(jobs), "--top-module", bench["top"], "--Mdir", obj,
               "-o", bench["top"]] + sources
    print(f"covers: building {bench['top']}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise CoverError(f"{level}: the bench did not build")
    dat_files = []
    for index, plusargs in enumerate(bench["plusargs"]):
        dat = os.path.join(out, level, f"run{index}.dat")
        if os.path.exists(dat):
            os.remove(dat)
        args = [os.path.join(obj, bench["top"])] + plusargs.split() + [f"+period_ns={period}",
                                                                         f"+verilator+coverage+file+{dat}"]
        print(f"covers: {level} run {plusargs}", flush=True)
        try:
            result = subprocess.run(args, capture_output=True, text=True, timeout=600)
        except subprocess.TimeoutExpired:
            raise CoverError(f"{level}: run '{plusargs}' timed out")
        lines = [text for text in result.stdout.splitlines() if text.strip() and not text.startswith("- ")]
        failed = any("BENCH FAIL" in text or "%Error" in text for text in lines)
        if result.returncode != 0 or failed or not lines or lines[-1].strip() != "BENCH PASS":
            sys.stdout.write("\n".join(lines[-10:]) + "\n" + result.stderr[-2000:])
            raise CoverError(f"{level}: run '{plusargs}' did not pass")
        dat_files.append(dat)
    return design["files"], dat_files


def report(files, dat_files):
    """Print each cover's count; false when one is missing or never hit."""
    covers = source_covers(files)
    if not covers:
        raise CoverError("no cover property found in the RTL")
    totals = {}
    names = {}
    for dat in dat_files:
        counts, labels = parse_coverage(dat)
        for key, count in counts.items():
            totals[key] = totals.get(key, 0) + count
            names[key] = labels[key]
    passed = True
    for path, line, label in covers:
        key = (os.path.normpath(path), line)
        name = label or names.get(key) or "cover"
        if key not in totals:
            print(f"MISSING {path}:{line} {name}: not in the coverage data")
            passed = False
        elif totals[key] == 0:
            print(f"NOT HIT {path}:{line} {name}: 0")
            passed = False
        else:
            print(f"hit     {path}:{line} {name}: {totals[key]}")
    labels = " ".join(label for _, _, label in covers)
    for what, word in REQUIRED.items():
        if word not in labels:
            print(f"MISSING no cover of {what} (a label with '{word}')")
            passed = False
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/covers", help="folder for the builds and coverage files")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    parser.add_argument("--level", action="append", choices=sorted(LEVELS), help="level to run (default both)")
    parser.add_argument("--data", nargs="+", metavar="FILE",
                        help="judge these coverage files against the RTL of the levels, without building")
    args = parser.parse_args()
    levels = args.level or ["ldpc_engine", "hosur_ldpc"]
    try:
        if args.data:
            files = []
            for level in levels:
                with open(LEVELS[level]) as handle:
                    files += [path for path in json.load(handle)["files"] if path not in files]
            passed = report(files, args.data)
        else:
            files = []
            dat_files = []
            for level in levels:
                level_files, level_dat = build_and_run(level, os.path.abspath(os.path.join(args.out)), args.jobs)
                files += [path for path in level_files if path not in files]
                dat_files += level_dat
            passed = report(files, dat_files)
    except (CoverError, OSError, ValueError, KeyError) as error:
        print(f"COVERS FAIL: {error}")
        return 1
    print("COVERS PASS" if passed else "COVERS FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
