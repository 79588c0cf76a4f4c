#!/usr/bin/env python3
"""Hand-off constraints that stand alone."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("slow", "typ", "fast")
MEMORY_LIB = "platforms/asap7/lib/NLDM/fakeram7_256x256.lib"
QUERIES = {"list", "get_ports", "get_pins", "get_clocks", "get_nets", "get_cells", "get_lib_cells", "get_lib_pins",
           "all_inputs", "all_outputs", "all_clocks", "all_registers"}
ENVIRONMENT = re.compile(r"\benv\s*\(|\bgetenv\b|\bSIGNOFF_MODE\b")
COMMAND = re.compile(r"\[\s*([^\s\[\]]+)")
SCRIPTING = {"set", "if", "for", "foreach", "while", "proc", "eval", "expr", "uplevel", "upvar", "global",
             "namespace", "package", "puts", "return", "catch", "dict", "lappend", "incr"}


def braced_removed(line):
    """The line with every braced word emptied, where Tcl substitutes nothing."""
    result = []
    depth = 0
    for character in line:
        if character == "{":
            depth += 1
            result.append("{" if depth == 1 else "")
        elif character == "}" and depth:
            depth -= 1
            result.append("}" if depth == 0 else "")
        elif depth == 0:
            result.append(character)
    return "".join(result)


def machine_paths(build):
    paths = {str(ROOT), str(Path.home()), str(Path(build).resolve())}
    return sorted((path for path in paths if len(path) > 1), key=len, reverse=True)


def static_faults(path, build):
    """Lines that source a script, read a variable or the environment, or name a path."""
    faults = []
    paths = machine_paths(build)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        where = f"{path}:{number}"
        if any(place in text for place in paths):
            faults.append(f"{where}: names a path of the build machine")
        if text.startswith("#"):
            if re.search(r"(^|[\s\"'])(/|~/)\w", text):
                faults.append(f"{where}: names a file path in a comment")
            continue
        if not text:
            continue
        words = text.split()
        if words[0] == "source":
            faults.append(f"{where}: sources a script")
        plain = braced_removed(text)
        if "$" in plain:
            faults.append(f"{where}: reads a variable")
        if words[0] in SCRIPTING:
            faults.append(f"{where}: runs Tcl code ({words[0]})")
        if ENVIRONMENT.search(text):
            faults.append(f"{where}: reads the environment")
        for command in COMMAND.findall(plain):
            if command not in QUERIES:
                faults.append(f"{where}: computes a value with [{command} ...]")
        if re.search(r"(^|[\s\"'])(/|~/|\.\./|\./)\S", plain) or re.search(r"\bbuild/", text):
            faults.append(f"{where}: names a file path")
    return faults


def read_back(level, corner, sdc, build, work, timeout, sta):
    """Faults of an sta session that reads the SDC against the routed netlist at one corner."""
    netlist = Path(build) / level / "route" / f"{level}.v"
    if "FLOW_HOME" not in os.environ:
        return ["FLOW_HOME is not set, so the platform's libraries are not found"]
    if level == "ldpc_engine":
        macros = [Path(os.environ["FLOW_HOME"]) / MEMORY_LIB]
    else:
        macros = [Path(build) / "ldpc_engine" / "abstract" / f"ldpc_engine_{corner}.lib"]
    missing = [str(path) for path in [netlist, Path(sdc)] + macros if not path.exists()]
    if missing:
        return [f"missing {', '.join(missing)}"]
    environment = dict(os.environ, HANDOFF_LEVEL=level, CORNER=corner, HANDOFF_NETLIST=str(netlist),
                       HANDOFF_SDC=str(sdc), HANDOFF_MACRO_LIBS=" ".join(str(path) for path in macros))
    log = Path(work) / f"{Path(sdc).stem}_{corner}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        try:
            run = subprocess.run([sta, "-no_splash", "-exit", str(ROOT / "scripts" / "handoff_read_sdc.tcl")],
                                 stdout=output, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            return [f"sta timed out after {timeout} s, see {log}"]
    lines = log.read_text().splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("handoff_read_sdc: reading")), None)
    end = next((index for index, line in enumerate(lines) if line == "handoff_read_sdc: read"), None)
    if run.returncode != 0 or start is None or end is None:
        tail = " | ".join(lines[-3:])
        return [f"sta did not read it (exit {run.returncode}), see {log}: {tail}"]
    faults = [f"{corner}: {line}" for line in lines[start + 1:end] if line.strip()]
    clocks = [line for line in lines[end:] if re.match(r"handoff_read_sdc: \d+ clocks$", line)]
    if not clocks or clocks[0].split()[1] == "0":
        faults.append(f"{corner}: no clock defined, see {log}")
    return faults


def check(level, sdc, build, work, corners, timeout, sta):
    print(f"handoff_check_sdc: {sdc}", flush=True)
    faults = static_faults(sdc, build)
    print(f"handoff_check_sdc:   stand-alone lines: {len(faults)} faults", flush=True)
    for corner in corners:
        found = read_back(level, corner, sdc, build, work, timeout, sta)
        print(f"handoff_check_sdc:   read back by sta at {corner}: {len(found)} faults", flush=True)
        faults += found
    return faults


def selftest(build, work, timeout, sta):
    """The source constraints fail the stand-alone lines, and an unknown port fails the read-back."""
    wrong = 0
    source = ROOT / "constraints" / "ldpc_engine.sdc"
    found = static_faults(source, build)
    print(f"handoff_check_sdc: selftest {source.name}, which sources and reads variables: {len(found)} faults")
    wrong += not found

    with tempfile.TemporaryDirectory() as folder:
        good = Path(folder) / "good.sdc"
        good.write_text("create_clock -name core_clk -period 709.0 [get_ports {core_clk}]\n"
                        "set_input_delay 450.0 -clock [get_clocks {core_clk}] -reference_pin "
                        "[get_pins {u_ctrl.load_ready$_DFF_P_/CLK}] [get_ports {load_valid}]\n")
        found = static_faults(good, build)
        print(f"handoff_check_sdc: selftest a stand-alone file: {len(found)} faults")
        wrong += bool(found)

        bad = Path(folder) / "unknown_port.sdc"
        bad.write_text(good.read_text() + "set_input_delay 1.0 -clock [get_clocks {core_clk}] [get_ports {no_such_port}]\n")
        found = read_back("ldpc_engine", "slow", bad, build, work, timeout, sta)
        print(f"handoff_check_sdc: selftest a file with an unknown port, read back: {len(found)} faults")
        for fault in found:
            print(f"handoff_check_sdc:   {fault}")
        wrong += not found

    print("handoff_check_sdc: selftest PASS" if not wrong else "handoff_check_sdc: selftest FAIL")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", help="folder for the read-back logs (default BUILD/handoff_work)")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--timeout", type=int, default=900, help="seconds a session")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("level", nargs="?")
    parser.add_argument("sdc", nargs="?")
    args = parser.parse_args()
    work = Path(args.work) if args.work else Path(args.build) / "handoff_work"
    if args.selftest:
        return selftest(args.build, work, args.timeout, args.sta)
    if not args.level or not args.sdc:
        parser.error("give LEVEL and SDC, or --selftest")
    faults = check(args.level, args.sdc, args.build, work, args.corners, args.timeout, args.sta)
    for fault in faults:
        print(f"handoff_check_sdc: FAIL {fault}")
    print(f"handoff_check_sdc: FAIL, {len(faults)} faults" if faults else "handoff_check_sdc: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
