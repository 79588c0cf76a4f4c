#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional ECO changes."""

import argparse
import fnmatch
import os
import re
import sys

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")
INSTANCE_RE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
DECLARATION_RE = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)


class EcoError(Exception):
    pass


def lef_outputs(paths):
    """Output pins of every macro in the LEF files, bus bits as bus[bit]."""
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1] == "OUTPUT":
                        outputs[macro].add(pin)
                    pin = None
    return outputs


def pin_nets(text):
    """Pins of an instance as {pin: [nets]}, a concatenation giving its nets from the highest bit down."""
    pins = {}
    position = 0
    while True:
        match = re.compile(r"\.(\w+)\s*\(").search(text, position)
        if not match:
            return pins
        depth = 1
        index = match.end()
        while depth:
            if text[index] == "\\":
                index = text.index(" ", index)
            elif text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        value = text[match.end():index - 1].strip()
        if value.startswith("{"):
            nets = [clean_net(item) for item in value.strip("{} ").split(",")]
        else:
            nets = [clean_net(value)] if value else []
        pins[match.group(1)] = [net for net in nets if net]
        position = index


def clean_net(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+", "", name)


def base_name(instance):
    """A register's name without the suffix that synthesis appends ($_DFFE_PP_ and the like)."""
    return instance.split("$", 1)[0]


class Netlist:
    """One flat gate-level module: cells, pins and the driver and loads of each net."""

    def __init__(self, path, outputs, boxes):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body_start = text.index(";", text.index("module")) + 1
        body = text[body_start:text.rindex("endmodule")]
        self.ports = {}
        for match in DECLARATION_RE.finditer(body):
            direction = match.group(1)
            for name in match.group(5).split(","):
                name = clean_net(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE_RE.finditer(body):
            master, name, pins_text = match.group(1), clean_net(match.group(2)), match.group(3)
            if master in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            buses = pin_nets(pins_text)
            if master not in outputs:
                if not buses:
                    continue
                raise EcoError(f"{path}: cell {name} of unknown master {master}")
            pins = {}
            for pin, nets in buses.items():
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 and master not in boxes else f"{pin}[{len(nets) - 1 - index}]"
                    pins[bit] = net
                    if bit in outputs[master] or pin in outputs[master]:
                        if net in self.driver:
                            raise EcoError(f"{path}: net {net} has two drivers")
                        self.driver[net] = (name, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, bit))
            self.cells[name] = (master, pins)
        self.outputs = outputs
        self.boxes = boxes
        self.driven_pins = set(self.driver.values())
        self.by_base = {}
        for name, (master, _) in self.cells.items():
            if master.startswith(SEQUENTIAL):
                self.by_base.setdefault(base_name(name), []).append(name)

    def is_boundary(self, name):
        master = self.cells[name][0]
        return master in self.boxes or master.startswith(SEQUENTIAL)

    def cone(self, nets):
        """Combinational cells behind the nets, and the boundary pins where the cone starts."""
        cells = set()
        starts = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                raise EcoError(f"constant {net} in a cone: the ECO connects no constants")
            if net in self.driver:
                cell, pin = self.driver[net]
                if self.is_boundary(cell):
                    starts.add((cell, pin, net))
                    continue
                if cell not in cells:
                    cells.add(cell)
                    master, pins = self.cells[cell]
                    for input_pin, input_net in pins.items():
                        if (cell, input_pin) not in self.driven_pins:
                            stack.append(input_net)
            elif self.ports.get(net) == "input":
                starts.add(("port", net, net))
            else:
                raise EcoError(f"net {net} has no driver")
        return cells, starts


def changed_pins(netlist, register_patterns, gate_patterns):
    """The data pins of the changed registers and the enable pins of the changed clock gates."""
    pins = []
    for name in sorted(netlist.cells):
        master, cell_pins = netlist.cells[name]
        if master.startswith(("DFF", "SDF")) and any(fnmatch.fnmatchcase(base_name(name), p) for p in register_patterns):
            pins.append((name, "D", cell_pins["D"]))
        elif master.startswith("ICG") and any(fnmatch.fnmatchcase(name, p) for p in gate_patterns):
            pins.append((name, "ENA", cell_pins["ENA"]))
    return pins


def exclusive_cells(netlist, cells, sinks):
    """The cells of a cone that feed nothing but the cone and the sink pins, so that they die with it."""
    candidates = set(cells)
    changed = True
    while changed:
        changed = False
        for cell in sorted(candidates):
            master, pins = netlist.cells[cell]
            for pin, net in pins.items():
                if (cell, pin) not in netlist.driven_pins:
                    continue
                if netlist.ports.get(net) == "output":
                    candidates.discard(cell)
                    changed = True
                    break
                loads = netlist.loads.get(net, [])
                if any(load not in sinks and load[0] not in candidates for load in loads):
                    candidates.discard(cell)
                    changed = True
                    break
    return candidates


def start_reference(new, old, cell, pin, net):
    """Where a cone of the new netlist starts, as the start database names it."""
    if cell == "port":
        return f"port {net}"
    master = new.cells[cell][0]
    if master in new.boxes:
        if cell not in old.cells:
            raise EcoError(f"block {cell} is missing from the start netlist")
        return f"start {cell} {pin}"
    matches = old.by_base.get(base_name(cell), [])
    if len(matches) != 1:
        raise EcoError(f"register {cell} matches {len(matches)} start registers")
    start = matches[0]
    start_pins = old.cells[start][1]
    if pin not in start_pins:
        raise EcoError(f"start register {start} has no pin {pin}")
    return f"start {start} {pin}"


FROZEN_BEGIN = "# Frozen items begin"
FROZEN_END = "# Frozen items end"


def frozen_block(start_def, removed, added, opened):
    """The [frozen] table and the goals of the ECO's sign-off configuration, from the count alone."""
    names = sorted(removed)
    lines = [FROZEN_BEGIN, "# Written by scripts/eco_cones.py from the cone count, before the layout", "[frozen]",
             f'start = "{start_def}"',
             'keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]',
             "except = ["]
    for first in range(0, len(names), 8):
        lines.append("  " + ", ".join(f'"{name}"' for name in names[first:first + 8]) + ",")
    lines += ["]",
              'reason = "the cells of the 1.0 fan-in cones of the counters, the counter clock gate\'s enable and '
              'the error bit that feed nothing else; the ECO replaces those cones by the patched netlist\'s '
              'and sweeps these, which then drive nothing"',
              ""]
    goals = [
        ("cells_added", added + (added + 9) // 10,
         "the cells of the patched cones, and a tenth more for the buffers of the repair"),
        ("cells_removed", len(names), "the start cells that the count finds in no other cone"),
        ("cells_moved", 0, "every start cell is locked"),
        ("cells_resized", 0, "every start cell is dont_touch"),
        ("nets_rerouted", 2 * opened,
         "twice the nets that the count opens, since the router may move a neighbour's wire for each"),
    ]
    for figure, bound, why in goals:
        lines += [f"# {why[0].upper()}{why[1:]}", "[[goal]]", f'figure = "{figure}"', f"max = {bound}", ""]
    lines[-1] = FROZEN_END
    return "\n".join(lines)


def update_config(path, block, check):
    with open(path) as handle:
        text = handle.read()
    begin = text.find(FROZEN_BEGIN)
    end = text.find(FROZEN_END)
    if begin < 0 or end < begin or text.count(FROZEN_BEGIN) != 1:
        raise EcoError(f"{path} needs one block from '{FROZEN_BEGIN}' to '{FROZEN_END}'")
    updated = text[:begin] + block + text[end + len(FROZEN_END):]
    if updated == text:
        print(f"eco_cones: {path} is up to date")
    elif check:
        raise EcoError(f"{path} differs from the count; run make eco1-config")
    else:
        with open(path, "w") as handle:
            handle.write(updated)
        print(f"eco_cones: wrote the frozen items and goals to {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="netlist written from the start database")
    parser.add_argument("--reference", help="synthesized netlist of the unchanged RTL, for the count alone")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and blocks")
    parser.add_argument("--box", action="append", default=[], help="master of a hardened block")
    parser.add_argument("--registers", nargs="+", required=True, help="changed registers, by name without suffix")
    parser.add_argument("--gates", nargs="*", default=[], help="clock gates whose enable changes")
    parser.add_argument("--prefix", default="eco", help="prefix of new cell and net names")
    parser.add_argument("--patch", required=True, help="patch for the layout script")
    parser.add_argument("--count", required=True, help="count of the cells added and removed")
    parser.add_argument("--config", help="sign-off configuration whose frozen items and goals follow the count")
    parser.add_argument("--start-def", help="the start layout, for the configuration")
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs from the count")
    args = parser.parse_args()

    try:
        outputs = lef_outputs(args.lef)
        boxes = set(args.box)
        print("eco_cones: reading the netlists", flush=True)
        new = Netlist(args.new, outputs, boxes)
        old = Netlist(args.start, outputs, boxes)

        new_pins = changed_pins(new, args.registers, args.gates)
        old_pins = changed_pins(old, args.registers, args.gates)
        if not new_pins:
            raise EcoError("no changed register matches the patterns")
        new_bases = sorted(base_name(name) for name, _, _ in new_pins)
        old_bases = sorted(base_name(name) for name, _, _ in old_pins)
        if new_bases != old_bases:
            raise EcoError("the changed registers differ between the netlists")
        print(f"eco_cones: {len(new_pins)} changed register and gate pins", flush=True)

        # Cones of the new netlist, copied whole
        added, starts = new.cone([net for _, _, net in new_pins])
        # Cones of the start netlist, of which the cells that feed nothing else die
        old_cone, _ = old.cone([net for _, _, net in old_pins])
        sinks = {(name, pin) for name, pin, _ in old_pins}
        removed = exclusive_cells(old, old_cone, sinks)
        reference_counts = None
        if args.reference:
            reference = Netlist(args.reference, outputs, boxes)
            reference_pins = changed_pins(reference, args.registers, args.gates)
            reference_cone, _ = reference.cone([net for _, _, net in reference_pins])
            reference_sinks = {(name, pin) for name, pin, _ in reference_pins}
            reference_counts = (len(reference_cone),
                                len(exclusive_cells(reference, reference_cone, reference_sinks)))

        # Start nets that the ECO opens: those at the new cones' starts, at the changed pins and at the
        # removed cells, less those left with no pin
        changed_pin_set = {(name, pin) for name, pin, _ in old_pins}
        start_nets = set()
        for cell, pin, net in starts:
            matches = [cell] if cell == "port" or new.cells[cell][0] in new.boxes else old.by_base[base_name(cell)]
            start_nets.add(net if cell == "port" else old.cells[matches[0]][1][pin])
        start_nets.update(net for _, _, net in old_pins)
        for cell in removed:
            start_nets.update(old.cells[cell][1].values())
        emptied = set()
        for net in start_nets:
            users = old.loads.get(net, []) + ([old.driver[net]] if net in old.driver else [])
            if old.ports.get(net) is None and all(user[0] in removed or user in changed_pin_set for user in users):
                emptied.add(net)
        opened = start_nets - emptied

        # Name every net of the new cones: a start pin, a port or a new net
        reference_of = {}
        for cell, pin, net in starts:
            reference_of[net] = start_reference(new, old, cell, pin, net)
        lines = []
        new_nets = set()
        for cell in sorted(added):
            master, pins = new.cells[cell]
            lines.append(f"cell {args.prefix}_{cell.strip('_')} {master}")
            for pin, net in sorted(pins.items()):
                if net not in reference_of:
                    reference_of[net] = f"new {args.prefix}_net_{net.strip('_')}"
                    new_nets.add(net)
                lines.append(f"pin {args.prefix}_{cell.strip('_')} {pin} {reference_of[net]}")
        start_of = {base_name(name): name for name, _, _ in old_pins}
        for name, pin, net in new_pins:
            lines.append(f"drive {start_of[base_name(name)]} {pin} {reference_of[net]}")
        for cell in sorted(removed):
            lines.append(f"dies {cell} {old.cells[cell][0]}")

        os.makedirs(os.path.dirname(os.path.abspath(args.patch)), exist_ok=True)
        with open(args.patch, "w") as handle:
            handle.write(f"# ECO patch from {args.new} onto {args.start}, written by scripts/eco_cones.py\n")
            handle.write("\n".join(lines) + "\n")
        counts = [
            f"changed_pins {len(new_pins)}",
            f"registers {sum(1 for _, pin, _ in new_pins if pin == 'D')}",
            f"gates {sum(1 for _, pin, _ in new_pins if pin == 'ENA')}",
            f"cells_added {len(added)}",
            f"nets_added {len(new_nets)}",
            f"cone_start_pins {len(starts)}",
            f"start_cone_cells {len(old_cone)}",
            f"cells_removed {len(removed)}",
            f"start_nets_opened {len(opened)}",
            f"nets_opened {len(opened) + len(new_nets)}",
        ]
        if reference_counts:
            counts += [f"reference_cone_cells {reference_counts[0]}", f"reference_cells_removed {reference_counts[1]}"]
        with open(args.count, "w") as handle:
            handle.write("\n".join(counts) + "\n")
        for line in counts:
            print(f"eco_cones: {line}")
        if args.config:
            block = frozen_block(args.start_def, removed, len(added), len(opened) + len(new_nets))
            update_config(args.config, block, args.check)
    except (EcoError, OSError, ValueError, KeyError) as error:
        print(f"eco_cones: error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
