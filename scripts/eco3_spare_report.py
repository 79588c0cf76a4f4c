#!/usr/bin/env python3
"""Spare cells of a routed level after a metal-only change"""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, read_lef  # noqa: E402
from scan_shift import NetlistError  # noqa: E402
from spare_report import (CELL_LEFS, ENGINE, GROUPS, NAME, TIE_PIN, TOP, Level, check, instance_pattern,  # noqa: E402
                          read_def, tie_of, write_report)

CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ]+$")

# Findings of the 1.2 check that a used cell is expected to raise
USED_FINDINGS = ("input:", "output:", "scan:", "def: output")


def read_used(path):
    """Used cells of a change, one 'instance master' a line"""
    used = {}
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                faults.append(f"{path}:{number}: used: expected 'instance master', found '{line.strip()}'")
                continue
            name, master = words
            if name in used:
                faults.append(f"{name}: used: listed twice in {path}")
            used[name] = master
    return used, faults


def pin_directions(macros, master):
    pins = macros[master]["pins"]
    inputs = [pin for pin, shape in pins.items() if shape["direction"] == "INPUT"]
    outputs = [pin for pin, shape in pins.items() if shape["direction"] == "OUTPUT"]
    return inputs, outputs


def check_used(level, netlist, def_path, lef_paths, used):
    """Return the spare list less the used cells, the tables and the failures of a level"""
    spares, ties, figures, released = check(level, netlist, def_path, lef_paths)
    macros = read_lef(lef_paths)
    start = time.time()
    design = Level(level, netlist)
    print(f"eco3_spare_report: read the used cells' nets in {time.time() - start:.0f} s", flush=True)
    tie_nets = {design.net_of(design.spares[tie], TIE_PIN) for tie in ties}
    tie_nets.discard(None)

    # Drop the 1.2 check's findings on the used cells' own pins, which the change moved
    # on purpose, and a tie that holds nothing once every cell it held is used
    listed = set(used)
    failures = []
    for failure in released:
        name, _, rest = failure.partition(": ")
        if name in listed and rest.startswith(USED_FINDINGS):
            continue
        if rest == "tie: drives no spare input" and NAME.match(name):
            group = NAME.match(name).group(1)
            held = [spare for spare in spares if NAME.match(spare).group(1) == group
                    and tie_of(group, NAME.match(spare).group(2)) == name]
            if held and all(spare in listed for spare in held):
                continue
        failures.append(failure)

    # Every listed name must be a spare gate or flop of the level, with the listed master
    pins = {}
    for name, master in sorted(used.items()):
        instance = design.spares.get(name)
        if instance is None:
            where = "a design cell" if name in design.module.instances else "not in the netlist"
            failures.append(f"{name}: used: not a spare cell of {level} ({where})")
            continue
        match = NAME.match(name)
        if not match or match.group(2) == "tie":
            failures.append(f"{name}: used: not a spare gate or flop")
            continue
        if master != instance.master:
            failures.append(f"{name}: used: listed as {master}, {instance.master} in the netlist")
        if instance.master not in macros:
            failures.append(f"{name}: used: {instance.master} is in no cell LEF")
            continue
        inputs, outputs = pin_directions(macros, instance.master)
        pins[name] = []

        # Inputs on design nets alone
        for pin in inputs:
            net = design.net_of(instance, pin)
            pins[name].append((pin, net))
            if net is None:
                failures.append(f"{name}: used: input {pin} is unconnected")
            elif net in tie_nets or CONSTANT.match(net):
                failures.append(f"{name}: used: input {pin} is on the tie net {net}")

        # Outputs driving a design net with at least one load
        for pin in outputs:
            net = design.net_of(instance, pin)
            pins[name].append((pin, net))
            if net is None:
                failures.append(f"{name}: used: output {pin} is open")
                continue
            loads = [member for member in design.members.get(net, []) if member != (name, pin)]
            if net in tie_nets or net.startswith("spare_"):
                failures.append(f"{name}: used: output {pin} is on the tie net {net}")
            elif not loads:
                failures.append(f"{name}: used: output {pin} drives {net}, which has no load")

    # Check that the layout carries the used outputs on the netlist's nets. The 1.2 check
    # already compares every spare input.
    if def_path and pins:
        _, pin_nets, _ = read_def(def_path)
        for name, connections in pins.items():
            _, outputs = pin_directions(macros, design.spares[name].master)
            for pin, net in connections:
                if pin not in outputs:
                    continue
                found = pin_nets.get((name, pin), [])
                if found != ([net] if net else []):
                    failures.append(f"{name}: used: def: {pin} on {' '.join(found) or 'no net'} in the layout, "
                                    f"{net or 'no net'} in the netlist")

    # Used and tied cells of every group
    groups = {}
    for name in spares:
        match = NAME.match(name)
        group, kind = match.group(1), match.group(2)
        counts = groups.setdefault(group, [0, 0, 0])
        counts[0] += 1
        if name in listed:
            counts[1] += 1
            continue
        instance = design.spares[name]
        inputs, outputs = pin_directions(macros, instance.master)
        tie = tie_of(group, kind)
        tie_net = design.net_of(design.spares[tie], TIE_PIN) if tie in design.spares else None
        held = tie_net is not None and all(design.net_of(instance, pin) == tie_net for pin in inputs)
        open_outputs = all(design.net_of(instance, pin) is None
                           or design.members.get(design.net_of(instance, pin), []) == [(name, pin)]
                           for pin in outputs)
        if held and open_outputs:
            counts[2] += 1
    remaining = [name for name in spares if name not in listed]
    return spares, remaining, ties, figures, failures, pins, groups


def write_tables(out, level, used_path, used, pins, groups):
    """Add the used cells and the group counts to the 1.2 report"""
    path = os.path.join(out, "spare_report.txt")
    with open(path) as handle:
        lines = handle.read().rstrip("\n").split("\n")
    added = [f"Used cells, from {used_path}", "", f"{'Cell':<24} {'Master':<22} {'Pin':<4} Net"]
    for name, connections in sorted(pins.items()):
        for index, (pin, net) in enumerate(connections):
            cell, master = (name, used[name]) if index == 0 else ("", "")
            added.append(f"{cell:<24} {master:<22} {pin:<4} {net or '-'}")
    added += ["", f"{'Group':<10} {'Spares':>7} {'Used':>5} {'Tied':>5} {'Other':>6}"]
    for group in GROUPS[level] + sorted(set(groups) - set(GROUPS[level])):
        if group in groups:
            count, used_count, tied = groups[group]
            added.append(f"{group:<10} {count:>7} {used_count:>5} {tied:>5} {count - used_count - tied:>6}")
    total = [sum(counts[index] for counts in groups.values()) for index in range(3)]
    added.append(f"{'total':<10} {total[0]:>7} {total[1]:>5} {total[2]:>5} {total[0] - total[1] - total[2]:>6}")
    added += ["", "Other counts the unused spares whose inputs are not all on their tie net or whose "
              "outputs have a load.", "spare_cells.txt lists the unused spare gates and flops.", ""]
    index = next(number for number, line in enumerate(lines) if line.startswith("Tie cells:"))
    lines[index:index] = added
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(args, netlist, used_path, def_path, out):
    try:
        used, faults = read_used(used_path)
        spares, remaining, ties, figures, failures, pins, groups = check_used(
            args.level, netlist, def_path, args.lef, used)
    except (CheckError, NetlistError, OSError) as error:
        print(f"eco3_spare_report: FAIL {args.level}: {error}")
        return [f"inputs: {error}"]
    failures = faults + failures
    write_report(out, args.level, netlist, def_path, spares, ties, figures, failures)
    with open(os.path.join(out, "spare_cells.txt"), "w") as handle:
        handle.writelines(f"{name}\n" for name in remaining)
    write_tables(out, args.level, used_path, used, pins, groups)

    # Print the used cells' pins and every group's counts
    for name, connections in sorted(pins.items()):
        nets = ", ".join(f"{pin} {net or 'open'}" for pin, net in connections)
        print(f"eco3_spare_report: used {name} {used[name]}: {nets}")
    for group in GROUPS[args.level]:
        if group in groups:
            count, used_count, tied = groups[group]
            print(f"eco3_spare_report: {group} {count} spares, {used_count} used, {tied} tied")
    print(f"eco3_spare_report: {len(used)} cells listed as used, {len(remaining)} spare gates and flops "
          f"left for the scan check", flush=True)
    for failure in failures[:20]:
        print(f"eco3_spare_report: FAIL {failure}")
    if len(failures) > 20:
        print(f"eco3_spare_report: {len(failures) - 20} more failures in {out}/spare_report.txt")
    print(f"eco3_spare_report: {args.level} {'PASS' if not failures else 'FAIL'}, report in {out}", flush=True)
    return failures


# Copies of the netlist or of the used list that the check must fail
def set_pin(text, cell, pin, net):
    match = instance_pattern(cell).search(text)
    pins, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({net})", match.group(2), count=1)
    if not count:
        raise NetlistError(f"{cell} has no pin {pin} to change")
    return text[:match.start(2)] + pins + text[match.end(2):]


def open_pin(text, cell, pin):
    match = instance_pattern(cell).search(text)
    pins = re.sub(rf",?\s*\.{pin}\([^)]*\)", "", match.group(2), count=1).lstrip(",\n ")
    return text[:match.start(2)] + pins + text[match.end(2):]


def selftest(args):
    used, faults = read_used(args.used)
    if faults or not used:
        print(f"eco3_spare_report: selftest FAIL: {args.used} lists no used cell or is malformed")
        return 1
    with open(args.netlist) as source:
        text = source.read()
    macros = read_lef(args.lef)
    first = sorted(used)[0]
    group = NAME.match(first).group(1)
    inputs, outputs = pin_directions(macros, used[first])
    tie_net = re.search(rf"^ TIELO\w+ {tie_of(group, 'inv')} \(\.{TIE_PIN}\(([^)]+)\)\);", text, re.M)
    design_net = re.search(rf"\.{inputs[0]}\(([^)]+)\)", instance_pattern(first).search(text).group(2))
    idle = sorted(name for name in re.findall(rf"^ (?:INV|NAND2|NOR2)x1\S* (spare_{group}_\w+) \(", text, re.M)
                  if name not in used)
    buffer = re.search(r"^ (BUFx\w+) ((?!spare_)\S+) \(", text, re.M)
    if tie_net is None or design_net is None or not idle or buffer is None:
        print("eco3_spare_report: selftest FAIL: found no tie net, used input, idle spare or design buffer to change")
        return 1
    tie_net, design_net, idle = tie_net.group(1), design_net.group(1), idle[0]
    dropped = {name: master for name, master in used.items() if name != first}

    # Name, netlist copy or None, used list, description, the failing cell and its words
    cases = [
        ("clean", None, used, "the change as made", None, ()),
        ("tied_input", set_pin(text, first, inputs[0], tie_net), used,
         f"{first} input {inputs[0]} back on {tie_net}", first, ("used:", "tie net")),
        ("open_output", open_pin(text, first, outputs[0]), used,
         f"{first} output {outputs[0]} left open", first, ("used:", "open")),
        ("tied_output", set_pin(text, first, outputs[0], tie_net), used,
         f"{first} output {outputs[0]} on {tie_net}", first, ("used:", "tie net")),
        ("idle_input", set_pin(text, idle, "A", design_net), used,
         f"the unused {idle} input A on the design net {design_net}", idle, ("input:", design_net)),
        ("unlisted", None, dropped, f"{first} used but left out of the list", first, ("input:",)),
        ("design_cell", None, dict(used, **{buffer.group(2): buffer.group(1)}),
         f"the design cell {buffer.group(2)} listed", buffer.group(2), ("used:", "not a spare")),
        ("tie_cell", None, dict(used, **{tie_of(group, "inv"): "TIELOx1_ASAP7_75t_R"}),
         f"the tie cell {tie_of(group, 'inv')} listed", tie_of(group, "inv"), ("used:", "not a spare")),
    ]
    missed = 0
    for name, copy, listed, description, subject, words in cases:
        work = os.path.join(args.work, f"selftest_{name}")
        os.makedirs(work, exist_ok=True)
        netlist = args.netlist
        if copy is not None:
            netlist = os.path.join(work, os.path.basename(args.netlist))
            with open(netlist, "w") as out:
                out.write(copy)
        used_path = os.path.join(work, "used_spares.txt")
        with open(used_path, "w") as out:
            out.writelines(f"{cell} {master}\n" for cell, master in sorted(listed.items()))
        expected = "pass" if subject is None else "fail"
        print(f"eco3_spare_report: selftest {name}: {description}, expected to {expected}", flush=True)
        failures = run(args, netlist, used_path, None, work)
        if subject is None:
            caught = not failures
        else:
            caught = any(failure.startswith(f"{subject}: ") and all(word in failure for word in words)
                         for failure in failures)
        if caught:
            print(f"eco3_spare_report: selftest {name} {'passed' if subject is None else 'caught'}", flush=True)
        else:
            detail = "it failed" if subject is None else f"no failure of {subject} with {' and '.join(words)}"
            print(f"eco3_spare_report: selftest {name} MISSED: {detail}", flush=True)
            missed += 1
        if copy is not None:
            os.remove(netlist)
    print(f"eco3_spare_report: selftest {'PASS' if not missed else 'FAIL'}, {missed} of {len(cases)} cases "
          f"went wrong")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=[ENGINE, TOP])
    parser.add_argument("netlist", help="the level's routed netlist")
    parser.add_argument("--used", required=True, help="cells that the change used, one 'instance master' a line")
    parser.add_argument("--def", dest="def_path", help="the level's routed layout")
    parser.add_argument("--lef", nargs="+", default=CELL_LEFS, help="cell LEFs, the kit's three flavours by default")
    parser.add_argument("--out", help="folder for spare_cells.txt and spare_report.txt")
    parser.add_argument("--selftest", action="store_true", help="check that changed copies of the netlist fail")
    parser.add_argument("--work", help="folder for the selftest's copies")
    args = parser.parse_args()
    if args.selftest:
        if not args.work:
            parser.error("the selftest needs --work")
        return selftest(args)
    if not args.out:
        parser.error("--out is required")
    return 1 if run(args, args.netlist, args.used, args.def_path, args.out) else 0


if __name__ == "__main__":
    sys.exit(main())
