#!/usr/bin/env python3
"""Estimated parasitics of the nets that a metal-only change rewires."""

import argparse
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_pins(path):
    """Rows of net, instance, pin, direction, x, y, state (kept, added or removed)."""
    nets = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[3] not in ("I", "O") or fields[6] not in ("kept", "added", "removed"):
                sys.exit(f"estimate: unreadable pin line: {line.rstrip()}")
            net, inst, pin, direction, x, y, state = fields
            inst = unescape(inst)
            nets.setdefault(net, []).append(
                {"inst": inst, "pin": pin, "dir": direction, "x": float(x), "y": float(y), "state": state})
    return nets


def read_spef(path, wanted):
    """Return the header lines, the name map and the D_NET sections of the wanted nets."""
    header = []
    names = {}
    sections = {}
    with open(path) as spef:
        lines = iter(spef)
        for line in lines:
            if line.startswith("*NAME_MAP"):
                break
            header.append(line)
        for line in lines:
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                first = line
                break
            if line.startswith("*"):
                index, name = line.split(None, 1)
                names[unescape(name.strip())] = index
        else:
            sys.exit(f"estimate: {path} has no nets")
        wanted_index = {names[net]: net for net in wanted if net in names}
        current = None
        for line in [first] + list(lines):
            if line.startswith("*D_NET"):
                index = line.split()[1]
                current = wanted_index.get(index)
                if current is not None:
                    sections[current] = [line]
                continue
            if current is not None:
                sections[current].append(line)
                if line.startswith("*END"):
                    current = None
    return header, names, sections


def pin_key(names, pin):
    if pin["inst"] not in names:
        sys.exit(f"estimate: instance {pin['inst']} is not in the start parasitics")
    return f"{names[pin['inst']]}:{pin['pin']}"


def branch(first, second, args):
    length = (abs(first["x"] - second["x"]) + abs(first["y"] - second["y"])) * args.detour + args.stub
    return length, args.resistance * length + 2 * args.via, args.capacitance * length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="parasitics of the start layout")
    parser.add_argument("--pins", required=True, help="pin table of the changed nets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--resistance", type=float, required=True, help="ohm per um")
    parser.add_argument("--capacitance", type=float, required=True, help="pF per um")
    parser.add_argument("--via", type=float, required=True, help="ohm per via")
    parser.add_argument("--detour", type=float, default=1.5, help="route length over the Manhattan distance")
    parser.add_argument("--stub", type=float, default=2.0, help="um added to every branch for pin access")
    parser.add_argument("--report", help="table of each branch's estimated length, resistance and capacitance")
    args = parser.parse_args()

    nets = read_pins(args.pins)
    header, names, sections = read_spef(args.start, nets)
    next_index = max(int(index[1:]) for index in names.values()) + 1
    for net in nets:
        if net not in names:
            names[net] = f"*{next_index}"
            next_index += 1

    used = set()
    out_nets = []
    rows = []
    for net, pins in nets.items():
        net_index = names[net]
        used.add(net)
        for pin in pins:
            used.add(pin["inst"])
        drivers = [pin for pin in pins if pin["dir"] == "O" and pin["state"] != "removed"]
        if len(drivers) != 1:
            sys.exit(f"estimate: net {net} has {len(drivers)} drivers")
        driver = drivers[0]
        conns = []
        caps = []
        resistors = []
        if net in sections:
            # Keep the start wire, make removed pins inner nodes, and hang added pins off the
            # nearest kept pin
            body = "".join(sections[net][1:])
            for number, pin in enumerate(p for p in pins if p["state"] == "removed"):
                key = pin_key(names, pin)
                body = re.sub(rf"(?<=\s){re.escape(key)}(?=\s)", f"{net_index}:eco_removed{number}", body)
            kept_lines = []
            mode = None
            for line in body.splitlines(keepends=True):
                if line.startswith("*CONN"):
                    mode = "conn"
                elif line.startswith("*CAP"):
                    mode = "cap"
                elif line.startswith("*RES"):
                    mode = "res"
                elif line.startswith("*END"):
                    mode = None
                elif line.strip():
                    if mode == "conn" and ":eco_removed" in line:
                        continue
                    if mode == "conn":
                        conns.append(line.rstrip("\n"))
                    elif mode == "cap":
                        caps.append(line.split(None, 1)[1].rstrip("\n"))
                    elif mode == "res":
                        resistors.append(line.split(None, 1)[1].rstrip("\n"))
                    continue
                kept_lines.append(line)
            anchors = [pin for pin in pins if pin["state"] == "kept"]
        else:
            anchors = [driver]
            conns.append(f"*I {pin_key(names, driver)} O")
        for pin in pins:
            if pin["state"] != "added" or pin is anchors[0] and net not in sections:
                continue
            anchor = min(anchors, key=lambda other: abs(other["x"] - pin["x"]) + abs(other["y"] - pin["y"]))
            length, resistance, capacitance = branch(anchor, pin, args)
            key = pin_key(names, pin)
            conns.append(f"*I {key} {pin['dir']}")
            caps.append(f"{key} {capacitance:.6g}")
            resistors.append(f"{pin_key(names, anchor)} {key} {resistance:.6g}")
            rows.append((net, f"{anchor['inst']}/{anchor['pin']}", f"{pin['inst']}/{pin['pin']}", length, resistance,
                         capacitance * 1000.0))
        total = 0.0
        for cap in caps:
            fields = cap.split()
            if len(fields) == 2:
                total += float(fields[1])
            elif len(fields) == 3:
                total += float(fields[2])
        text = [f"*D_NET {net_index} {total:.6g}", "*CONN"] + conns + ["*CAP"]
        text += [f"{number} {cap}" for number, cap in enumerate(caps, 1)]
        text += ["*RES"] + [f"{number} {res}" for number, res in enumerate(resistors, 1)] + ["*END", ""]
        out_nets.append("\n".join(text) + "\n")
        print(f"estimate: {net}: {len(pins)} pins, {total * 1000.0:.2f} fF")

    # Coupling caps name other nets' nodes, which must stay in the name map
    for section in out_nets:
        for index in re.findall(r"(\*\d+):", section):
            used.add(index)
    index_to_name = {index: name for name, index in names.items()}
    with open(args.out, "w") as out:
        out.writelines(header)
        out.write("*NAME_MAP\n")
        written = set()
        for item in sorted(used, key=lambda item: item):
            index = item if item.startswith("*") and item[1:].isdigit() else names.get(item)
            if index is None or index in written or index not in index_to_name:
                continue
            written.add(index)
            out.write(f"{index} {escape(index_to_name[index])}\n")
        out.write("\n")
        out.writelines(out_nets)
    print(f"estimate: wrote {len(out_nets)} nets to {args.out}")

    if args.report:
        with open(args.report, "w") as report:
            report.write("# net\tfrom\tto\tlength_um\tresistance_ohm\tcapacitance_ff\n")
            for net, start, end, length, resistance, capacitance in rows:
                report.write(f"{net}\t{start}\t{end}\t{length:.1f}\t{resistance:.0f}\t{capacitance:.2f}\n")


if __name__ == "__main__":
    main()
