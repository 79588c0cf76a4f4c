#!/usr/bin/env python3
"""Four-state check of the control outputs after reset."""

import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import simulation  # noqa: E402

ENGINE = "ldpc_engine"
TOP = "hosur_ldpc"
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Outputs that must be known after reset; the data buses and scan_out are left out
CONTROLS = {
    ENGINE: ["load_ready", "result_valid", "result_last", "status_syndrome_zero", "status_framing",
             "status_iterations", "status_tag"],
    TOP: ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "apb_pready", "apb_pslverr"],
}

# Reset assignment that the selftest removes from a copy of the RTL
SELFTEST_FILE = "rtl/engine_ctrl.sv"
SELFTEST_LINE = re.compile(r"^\s*state\s*<=\s*IDLE;\s*$", re.MULTILINE)


def model_path(name):
    return os.path.join(REPOSITORY, "tb/models", name)


def run_check(args, level, sources, mode, work):
    """Simulate one build and return its faults."""
    os.makedirs(work, exist_ok=True)
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        return [f"{path} is missing" for path in missing]

    files = []
    if mode == "netlist":
        cells = os.path.join(work, "cells.v")
        if cell_models.write(cells) != 0:
            return ["cell models could not be written"]
        files.append(cells)
    else:
        files.append(model_path("icg_cell.sv"))
    files += [model_path("fakeram7_256x256.sv"), *sources, os.path.join(REPOSITORY, "tb/xcheck_tb.sv")]
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as out:
        if level == TOP:
            out.write("+define+XCHECK_TOP\n")
        out.writelines(os.path.abspath(path) + "\n" for path in files)

    command = [*args.simulator.split(), mode, "xcheck_tb", file_list, f"+cycles={args.cycles}"]
    print(f"xcheck: {level} {mode}, {len(sources)} source files, {args.cycles} core cycles after reset",
          flush=True)
    print(f"xcheck: {' '.join(command)}", flush=True)
    log_path = os.path.join(work, "sim.log")
    run = simulation.run(command, log_path, args.timeout, "xcheck_tb:")
    print(f"xcheck: simulation ended with code {run.code} after {run.seconds:.0f} s (log {log_path})",
          flush=True)

    results = {}
    summary = None
    for line in run.lines:
        match = re.match(r"xcheck_tb: output (\w+) samples (\d+) unknown (\d+) (PASS|FAIL)$", line)
        if match:
            results[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
        match = re.match(r"xcheck_tb: (\d+) passed, (\d+) failed$", line)
        if match:
            summary = (int(match.group(1)), int(match.group(2)))

    faults = []
    if run.timed_out:
        faults.append(f"simulation timed out after {args.timeout} s")
    elif run.code != 0:
        faults.append(f"simulator exited with {run.code}")
        print("\n".join(simulation.tail(run, "xcheck_tb:")))
    for name in CONTROLS[level]:
        if name not in results:
            faults.append(f"{name}: no result")
            continue
        samples, unknown, verdict = results[name]
        if verdict != "PASS" or unknown != 0 or samples < args.cycles:
            faults.append(f"{name}: unknown in {unknown} of {samples} samples")
    extra = sorted(set(results) - set(CONTROLS[level]))
    if extra:
        faults.append(f"unexpected outputs {' '.join(extra)}")
    if summary is None:
        faults.append("no summary line from the bench")
    elif summary != (len(CONTROLS[level]), 0):
        faults.append(f"bench summary {summary[0]} passed, {summary[1]} failed")
    return faults


def report(name, faults):
    for fault in faults:
        print(f"xcheck: FAIL {name}: {fault}")
    print(f"xcheck: {name} {'PASS' if not faults else 'FAIL'}", flush=True)
    return 0 if not faults else 1


def selftest(args):
    """Remove one reset assignment from a copy of the engine RTL and expect a failure."""
    work = os.path.join(args.work, "selftest")
    if not any(os.path.normpath(path).endswith(SELFTEST_FILE) for path in args.sources):
        print(f"xcheck: selftest needs {SELFTEST_FILE} among the sources")
        return 1
    copies = []
    for path in args.sources:
        copy = os.path.join(work, "rtl", os.path.basename(path))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(path, copy)
        copies.append(copy)
        if os.path.normpath(path).endswith(SELFTEST_FILE):
            with open(copy) as source:
                text = source.read()
            if len(SELFTEST_LINE.findall(text)) != 1:
                print(f"xcheck: selftest found no single reset line to remove in {path}")
                return 1
            with open(copy, "w") as out:
                out.write(SELFTEST_LINE.sub("", text, count=1))
            print(f"xcheck: selftest removed the state register's reset from {copy}", flush=True)
    faults = run_check(args, ENGINE, copies, "rtl", work)
    report(f"{ENGINE} rtl (selftest)", faults)
    caught = bool(faults)
    print(f"xcheck: selftest {'PASS' if caught else 'FAIL'}: "
          f"the removed reset was {'caught' if caught else 'not caught'}")
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=[ENGINE, TOP])
    parser.add_argument("sources", nargs="+", help="the level's RTL files, or its netlists with --netlist")
    parser.add_argument("--netlist", action="store_true", help="the sources are gate netlists")
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--simulator", default=os.path.join(REPOSITORY, "tools/sim.sh"))
    parser.add_argument("--cycles", type=int, default=3000,
                        help="core cycles sampled after reset, about 210 apb_clk cycles")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("--selftest", action="store_true", help="check that a removed reset fails")
    args = parser.parse_args()

    if args.selftest:
        if args.level != ENGINE or args.netlist:
            parser.error("the selftest runs on the engine RTL")
        return selftest(args)
    mode = "netlist" if args.netlist else "rtl"
    faults = run_check(args, args.level, args.sources, mode, args.work)
    return report(f"{args.level} {mode}", faults)


if __name__ == "__main__":
    sys.exit(main())
