#!/usr/bin/env python3
"""Spare cells of a routed level"""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, read_lef  # noqa: E402
from scan_shift import NetlistError, Parser  # noqa: E402

ENGINE = "ldpc_engine"
TOP = "hosur_ldpc"
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
CELL_LEFS = [os.path.join(LEF_DIR, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
TIE_PIN = "L"

# Spares idle until a fix, so they may be LVT or RVT, but every spare of a level in one flavour
FLAVOURS = ("L", "R")
MASTER = re.compile(r"^(\w+)_ASAP7_75t_([A-Z]+)$")

# Mix of every group: kind, master and count
MIX = {
    "inv": ("INVx1", 4),
    "nand": ("NAND2x1", 2),
    "nor": ("NOR2x1", 2),
    "aoi": ("AOI21x1", 1),
    "oai": ("OAI21x1", 1),
    "xor": ("XOR2x1", 1),
    "flop": ("SDFHx1", 2),
    "tie": ("TIELOx1", 2),
}
GROUPS = {
    ENGINE: [f"lane{lane}{half}" for lane in range(12) for half in "ab"]
            + [f"check{quadrant}" for quadrant in range(4)] + ["control0", "control1"],
    TOP: [f"dispatch{index}" for index in range(4)] + [f"collect{index}" for index in range(4)]
         + ["apb0", "apb1", "counters0", "counters1"],
}
NAME = re.compile(r"^spare_([a-z]+[0-9]+[a-z]?)_([a-z]+)([0-9]+)$")
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def tie_of(group, kind):
    """Tie cell that holds the inputs of a kind: the first for gates, the second for flops"""
    return f"spare_{group}_tie{1 if kind == 'flop' else 0}"


class Level:
    """Spare cells of one netlist and the nets on their pins"""

    def __init__(self, level, path):
        start = time.time()
        modules = Parser(path).modules()
        if level not in modules:
            raise NetlistError(f"no module {level} in {path}")
        self.module = modules[level]
        print(f"spare_report: read {path} in {time.time() - start:.0f} s, "
              f"{len(self.module.instances)} instances", flush=True)
        self.spares = {name: instance for name, instance in self.module.instances.items()
                       if name.startswith("spare_")}

        # Join the two sides of every assign, so that an alias counts as the same net
        self.parent = {}
        for target, source in self.module.assigns.items():
            target, source = self.root(target), self.root(source)
            if target != source:
                self.parent[target] = source

        # Members of every net that a spare pin is on
        wanted = {self.root(net) for instance in self.spares.values()
                  for bits in instance.pins.values() for net in bits}
        self.members = {net: [] for net in wanted}
        for name, instance in self.module.instances.items():
            for pin, bits in instance.pins.items():
                for net in bits:
                    root = self.root(net)
                    if root in self.members:
                        self.members[root].append((name, pin))
        for port in self.module.ports:
            bounds = self.module.ranges.get(port)
            bits = [port] if bounds is None else [f"{port}[{bit}]" for bit in range(min(bounds), max(bounds) + 1)]
            for net in bits:
                if self.root(net) in self.members:
                    self.members[self.root(net)].append(("port", net))

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def net_of(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            return None
        if len(bits) != 1:
            raise NetlistError(f"{instance.name} pin {pin} has {len(bits)} bits")
        return self.root(bits[0])


def read_def(path):
    """Spare components of a DEF, and the nets on their pins"""
    components = {}
    pin_nets = {}
    section = None
    statement = ""
    net = None
    connecting = False
    dbu = None
    with open(path) as source:
        for line in source:
            text = line.strip()
            if section is None:
                if text.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif text.startswith("NETS "):
                    section = "NETS"
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    dbu = float(text.split()[3])
                continue
            if text == f"END {section}":
                section = None
                continue
            if section == "COMPONENTS":
                statement = f"{statement} {text}".strip()
                if not statement.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                name = words[1].replace("\\", "")
                if not name.startswith("spare_"):
                    continue
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(words))
                components[name] = {"master": words[2], "placed": place is not None,
                                    "x": int(place.group(2)) if place else None,
                                    "y": int(place.group(3)) if place else None}
                continue
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                connecting = True
                text = text[2 + len(text.split()[1]) + 1:]
            if not connecting or "spare_" not in text and not net.startswith("spare_"):
                if connecting and re.search(r"(^|\s)[+;]", text):
                    connecting = False
                continue
            head = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
            for instance, pin in PAIR.findall(head[0]):
                instance = instance.replace("\\", "")
                if instance.startswith("spare_"):
                    pin_nets.setdefault((instance, pin), []).append(net)
            if len(head) > 1:
                connecting = False
    if dbu is None:
        raise NetlistError(f"{path} has no UNITS")
    return components, pin_nets, dbu


def check(level, netlist, def_path, lef_paths):
    """Return the spare cells, their tie cells, the figures and the failures of a level"""
    macros = read_lef(lef_paths)
    design = Level(level, netlist)
    failures = []
    cells = {}
    flavours = sorted({MASTER.match(instance.master).group(2) for instance in design.spares.values()
                       if MASTER.match(instance.master)})
    flavour = flavours[0] if len(flavours) == 1 and flavours[0] in FLAVOURS else None
    if design.spares and flavour is None:
        failures.append(f"flavour: the spare cells are {' and '.join(flavours) or 'of no kit flavour'}, "
                        f"not all of one of {' or '.join(FLAVOURS)}")
    for name, instance in sorted(design.spares.items()):
        match = NAME.match(name)
        if not match or match.group(2) not in MIX:
            failures.append(f"{name}: name: not spare_<group>_<kind><index> of a known kind")
            continue
        group, kind, index = match.group(1), match.group(2), int(match.group(3))
        if group not in GROUPS[level]:
            failures.append(f"{name}: group: {group} is not a group of {level}")
        if index >= MIX[kind][1]:
            failures.append(f"{name}: group: index {index} beyond the {MIX[kind][1]} {kind} cells of a group")
        master = MASTER.match(instance.master)
        if not master or master.group(1) != MIX[kind][0] or (flavour and master.group(2) != flavour):
            failures.append(f"{name}: master: {instance.master}, expected {MIX[kind][0]}_ASAP7_75t_{flavour or 'L'}")
        if instance.master not in macros:
            failures.append(f"{name}: master: {instance.master} is in no cell LEF")
            continue
        cells[name] = (group, kind, instance)

    # Complete groups, and no group that the plan does not name
    present = {}
    for name, (group, kind, _) in cells.items():
        present.setdefault(group, []).append(name)
    for group in GROUPS[level]:
        if group not in present:
            if present:
                failures.append(f"spare_{group}: group: missing")
            continue
        for kind, (_, count) in MIX.items():
            expected = {f"spare_{group}_{kind}{index}" for index in range(count)}
            missing = sorted(expected - set(present[group]))
            if missing:
                failures.append(f"spare_{group}: group: {', '.join(missing)} missing")

    for name, (group, kind, instance) in cells.items():
        pins = macros[instance.master]["pins"]
        inputs = [pin for pin, shape in pins.items() if shape["direction"] == "INPUT"]
        outputs = [pin for pin, shape in pins.items() if shape["direction"] == "OUTPUT"]
        unknown = sorted(set(instance.pins) - set(inputs) - set(outputs))
        if unknown:
            failures.append(f"{name}: pin: {', '.join(unknown)} is no signal pin of {instance.master}")

        # A tie cell drives a spare net of its group, which holds spare inputs of that group alone
        if kind == "tie":
            net = design.net_of(instance, outputs[0])
            if net is None or not net.startswith(f"spare_{group}_"):
                failures.append(f"{name}: tie: drives {net or 'nothing'}, not a net named spare_{group}_*")
                continue
            loads = [member for member in design.members[net] if member != (name, outputs[0])]
            foreign = [f"{cell}/{pin}" for cell, pin in loads
                       if cell not in cells or cells[cell][0] != group or tie_of(group, cells[cell][1]) != name]
            if foreign:
                failures.append(f"{name}: tie: drives {len(foreign)} pins that are no spare input of its own, "
                                f"the first {foreign[0]}")
            if not loads:
                failures.append(f"{name}: tie: drives no spare input")
            continue

        # Every input on the net of its group's tie cell
        tie = tie_of(group, kind)
        tie_net = design.net_of(design.spares[tie], TIE_PIN) if tie in design.spares else None
        for pin in inputs:
            net = design.net_of(instance, pin)
            if net is None:
                failures.append(f"{name}: input: {pin} is unconnected")
            elif tie_net is None:
                failures.append(f"{name}: input: {pin} is on {net}, and {tie} drives no net")
            elif net != tie_net:
                failures.append(f"{name}: input: {pin} is on the design net {net}, not on {tie_net} of {tie}")

        # Outputs open, or on a net of their own
        for pin in outputs:
            net = design.net_of(instance, pin)
            if net is None:
                continue
            others = [f"{cell}/{port}" for cell, port in design.members[net] if (cell, port) != (name, pin)]
            if others:
                failures.append(f"{name}: output: {pin} is on {net} with {len(others)} other pins, "
                                f"the first {others[0]}")

        # Spare flops held off every chain: SI and SE tied, and nothing reached from QN
        if kind == "flop":
            held = tie_net is not None and all(design.net_of(instance, pin) == tie_net
                                               for pin in ("SI", "SE", "D", "CLK"))
            qn = design.net_of(instance, "QN")
            loads = [] if qn is None else [member for member in design.members[qn] if member != (name, "QN")]
            if not held or loads:
                failures.append(f"{name}: scan: SI, SE, D and CLK {'tied' if held else 'not all tied'}, "
                                f"QN {'open' if not loads else 'reaches ' + loads[0][0]}")

    # Placement and nets of the layout, which must agree with the netlist
    positions = {}
    if def_path:
        start = time.time()
        components, pin_nets, dbu = read_def(def_path)
        print(f"spare_report: read {def_path} in {time.time() - start:.0f} s, {len(components)} spare components",
              flush=True)
        for name in sorted(set(components) - set(design.spares)):
            failures.append(f"{name}: def: in the layout, not in the netlist")
        for name, (group, kind, instance) in cells.items():
            component = components.get(name)
            if component is None:
                failures.append(f"{name}: def: not in the layout")
                continue
            if component["master"] != instance.master:
                failures.append(f"{name}: def: {component['master']} in the layout, {instance.master} in the netlist")
            if not component["placed"]:
                failures.append(f"{name}: def: not placed")
                continue
            positions.setdefault(group, []).append((component["x"] / dbu, component["y"] / dbu))
            for pin, shape in macros[instance.master]["pins"].items():
                if shape["direction"] not in ("INPUT", "OUTPUT"):
                    continue
                expected = design.net_of(instance, pin)
                found = pin_nets.get((name, pin), [])
                if shape["direction"] == "OUTPUT" and kind != "tie":
                    if found:
                        failures.append(f"{name}: def: output {pin} on the layout's net {found[0]}")
                elif found != ([expected] if expected else []):
                    failures.append(f"{name}: def: {pin} on {' '.join(found) or 'no net'} in the layout, "
                                    f"{expected or 'no net'} in the netlist")

    # Figures by kind and by group
    area = {name: macros[instance.master]["size"][0] * macros[instance.master]["size"][1]
            for name, (_, _, instance) in cells.items()}
    figures = {"kinds": {}, "groups": {}, "flavour": flavour}
    for name, (group, kind, instance) in cells.items():
        entry = figures["kinds"].setdefault(kind, [instance.master, 0, 0.0])
        entry[1] += 1
        entry[2] += area[name]
        entry = figures["groups"].setdefault(group, [0, 0.0, None])
        entry[0] += 1
        entry[1] += area[name]
    for group, points in positions.items():
        figures["groups"][group][2] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    spares = sorted(name for name, (_, kind, _) in cells.items() if kind != "tie")
    ties = sorted(name for name, (_, kind, _) in cells.items() if kind == "tie")
    if not cells:
        failures.append("no spare cell found")
    return spares, ties, figures, failures



def write_report(out, level, netlist, def_path, spares, ties, figures, failures):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "spare_cells.txt"), "w") as handle:
        handle.writelines(f"{name}\n" for name in spares)
    total_cells = sum(entry[1] for entry in figures["kinds"].values())
    total_area = sum(entry[2] for entry in figures["kinds"].values())
    lines = [f"Spare cells of {level}", "", f"Netlist: {netlist}", f"Layout: {def_path or 'not read'}", "",
             f"Threshold flavour: {figures['flavour'] or 'mixed'}", "",
             "Tie cells are counted here and left out of spare_cells.txt, which lists the gates and flops.", "",
             f"{'Kind':<6} {'Master':<22} {'Cells':>6} {'Area (um2)':>11}"]
    for kind in MIX:
        if kind in figures["kinds"]:
            master, count, area = figures["kinds"][kind]
            lines.append(f"{kind:<6} {master:<22} {count:>6} {area:>11.3f}")
    lines.append(f"{'total':<29} {total_cells:>6} {total_area:>11.3f}")
    lines += ["", f"{'Group':<10} {'Cells':>6} {'Area (um2)':>11} {'x (um)':>9} {'y (um)':>9}"]
    for group in GROUPS[level] + sorted(set(figures["groups"]) - set(GROUPS[level])):
        if group not in figures["groups"]:
            continue
        count, area, where = figures["groups"][group]
        place = f"{where[0]:>9.2f} {where[1]:>9.2f}" if where else f"{'-':>9} {'-':>9}"
        lines.append(f"{group:<10} {count:>6} {area:>11.3f} {place}")
    lines += ["", f"Tie cells: {len(ties)}", f"Spare gates and flops: {len(spares)}", "",
              f"Failures: {len(failures)}"]
    lines += [f"  {failure}" for failure in failures]
    lines += ["", f"Result: {'PASS' if not failures else 'FAIL'}"]
    with open(os.path.join(out, "spare_report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return total_cells, total_area


def run(args, netlist, def_path, out):
    try:
        spares, ties, figures, failures = check(args.level, netlist, def_path, args.lef)
    except (CheckError, NetlistError, OSError) as error:
        print(f"spare_report: FAIL {args.level}: {error}")
        return [f"inputs: {error}"]
    cells, area = write_report(out, args.level, netlist, def_path, spares, ties, figures, failures)
    counts = ", ".join(f"{figures['kinds'][kind][1]} {kind}" for kind in MIX if kind in figures["kinds"])
    print(f"spare_report: {args.level} has {cells} spare cells ({counts}) in {len(figures['groups'])} groups, "
          f"{area:.3f} um2", flush=True)
    for failure in failures[:20]:
        print(f"spare_report: FAIL {failure}")
    if len(failures) > 20:
        print(f"spare_report: {len(failures) - 20} more failures in {out}/spare_report.txt")
    print(f"spare_report: {args.level} {'PASS' if not failures else 'FAIL'}, report in {out}", flush=True)
    return failures


# Copies of the netlist that the check must fail, each with the check and instance it must name
def instance_pattern(name):
    return re.compile(rf"^ (\S+) {re.escape(name)} \((.*?)\);$", re.M | re.S)


def mutate_output(text, first, design_net):
    match = instance_pattern(first).search(text)
    pins = match.group(2) + f",\n    .Y({design_net})"
    return text[:match.start(2)] + pins + text[match.end(2):]


def mutate_input(text, first, design_net):
    match = instance_pattern(first).search(text)
    pins = re.sub(r"\.A\([^)]*\)", f".A({design_net})", match.group(2), count=1)
    return text[:match.start(2)] + pins + text[match.end(2):]


def mutate_tie(text, first, design_net):
    group = NAME.match(first).group(1)
    tie_net = re.search(rf"^ TIELO\w+ spare_{group}_tie0 \(\.L\(([^)]+)\)\);", text, re.M).group(1)
    load = re.search(rf"^ BUFx\w+ \S+ \(\.A\(({re.escape(design_net)})\)", text, re.M)
    return text[:load.start(1)] + tie_net + text[load.end(1):]


def mutate_none(text, first, design_net):
    return re.sub(r"^ \S+ spare_\S+ \(.*?\);\n", "", text, flags=re.M | re.S)


def selftest(args):
    with open(args.netlist) as source:
        text = source.read()
    inverters = sorted(re.findall(r"^ INVx1\S* (spare_\S+) \(", text, re.M))
    first = inverters[0] if inverters else None
    buffer = re.search(r"^ BUFx\w+ (?!spare_)\S+ \(\.A\(([\w$]+)\)", text, re.M)
    if first is None or buffer is None:
        print("spare_report: selftest FAIL: found no spare inverter or design buffer to change")
        return 1
    design_net = buffer.group(1)
    cases = [
        ("output", mutate_output, f"{first} output Y on the design net {design_net}", "output", first),
        ("input", mutate_input, f"{first} input A on the design net {design_net}", "input", first),
        ("tie", mutate_tie, f"the load of {design_net} moved to the spare tie net", "tie", first.rsplit("_", 1)[0]),
        ("none", mutate_none, "every spare cell removed", "no spare", ""),
    ]
    missed = 0
    for name, mutate, description, word, subject in cases:
        work = os.path.join(args.work, f"selftest_{name}")
        os.makedirs(work, exist_ok=True)
        netlist = os.path.join(work, os.path.basename(args.netlist))
        with open(netlist, "w") as out:
            out.write(mutate(text, first, design_net))
        print(f"spare_report: selftest {name}: {description}, expected to fail", flush=True)
        failures = run(args, netlist, None, work)
        if any(word in failure and subject in failure for failure in failures):
            print(f"spare_report: selftest {name} caught", flush=True)
        else:
            print(f"spare_report: selftest {name} MISSED: no failure of {word} naming {subject or 'the level'}",
                  flush=True)
            missed += 1
        os.remove(netlist)
    print(f"spare_report: selftest {'PASS' if not missed else 'FAIL'}, {missed} of {len(cases)} copies passed unseen")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=[ENGINE, TOP])
    parser.add_argument("netlist", help="the level's routed netlist")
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
    return 1 if run(args, args.netlist, args.def_path, args.out) else 0


if __name__ == "__main__":
    sys.exit(main())
