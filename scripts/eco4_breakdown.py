#!/usr/bin/env python3
"""Power breakdown of a routed engine"""

import argparse
import gzip
import json
import math
import os
import re
import sys
import textwrap
import time
import tomllib

TOOL = "eco4_breakdown"

# Half a unit in the last place of the sign-off figure as printed (78.6928 mW)
TOLERANCE_MW = 0.00005

CELL_NAME = re.compile(r"^(?P<base>[A-Z][A-Z0-9]*?)x(?P<drive>\d+(?:p\d+)?|p\d+)(?P<suffix>[A-Za-z]*)"
                       r"_ASAP7_75t_(?P<flavor>L|SL|R)$")
LANE = re.compile(r"\[\d+\]")


class BreakdownError(Exception):
    pass


def progress(message):
    print(f"{TOOL}: {message}", flush=True)


def milliwatts(value):
    return f"{value:.4f}"


def share(value, total):
    return f"{100.0 * value / total:.1f}"


def count(value):
    return f"{value:,}"


# Inputs

def read_power(path):
    """Instance power table of sign-off, in W"""
    if not os.path.isfile(path):
        raise BreakdownError(f"{path}: missing")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    power = {}
    with open(path) as handle:
        first = handle.readline().rstrip("\n")
        if first != header:
            raise BreakdownError(f"{path}:1: unparsed header '{first}'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: unparsed line '{line.strip()}'")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed number in '{line.strip()}'") from None
            if any(not math.isfinite(value) or value < 0 for value in (internal, switching, leakage, total)):
                raise BreakdownError(f"{path}:{number}: negative or undefined power in '{line.strip()}'")
            # The timer keeps single precision, so the total differs from the sum in the seventh digit
            if abs(total - (internal + switching + leakage)) > 1e-6 * total + 1e-15:
                raise BreakdownError(f"{path}:{number}: total is not internal + switching + leakage")
            if fields[0] in power:
                raise BreakdownError(f"{path}:{number}: {fields[0]} listed twice")
            power[fields[0]] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3)
    if not power:
        raise BreakdownError(f"{path}: no instance")
    return power


def read_report(path):
    """Power figures of a sign-off report, in mW"""
    if not os.path.isfile(path):
        raise BreakdownError(f"{path}: missing")
    try:
        with open(path) as handle:
            report = json.load(handle)
        figures = report["checks"]["power"]["figures"]
        wanted = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
        return {name: float(figures[name]["value"]) for name in wanted}
    except (ValueError, KeyError, TypeError) as error:
        raise BreakdownError(f"{path}: no power figure {error}") from None


def read_config(path):
    """Assumed power per macro master (power.macro_mw), following includes"""
    macro_mw = {}
    pending = [path]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        if not os.path.isfile(name):
            raise BreakdownError(f"{name}: missing")
        try:
            with open(name, "rb") as handle:
                config = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise BreakdownError(f"{name}: unparsed: {error}") from None
        include = config.get("include", [])
        pending.extend([include] if isinstance(include, str) else include)
        for master, value in config.get("power", {}).get("macro_mw", {}).items():
            if master in macro_mw:
                raise BreakdownError(f"{name}: power.macro_mw.{master} set twice")
            macro_mw[master] = float(value)
    return macro_mw, sorted(seen)


class Cell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.pins = {}
        self.sequential = False
        self.clock_gate = False
        self.memory = False

    def inputs(self):
        return [pin for pin, (direction, _, _) in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, (direction, _, _) in self.pins.items() if direction == "output"]

    def functions(self):
        return tuple(sorted((pin, re.sub(r"\s+", "", self.pins[pin][1] or "")) for pin in self.outputs()))

    def is_buffer(self):
        if self.sequential or self.clock_gate or self.memory:
            return False
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        function = re.sub(r"[\s()]", "", self.pins[outputs[0]][1] or "")
        return function in (inputs[0], "!" + inputs[0])

    def is_tie(self):
        outputs = self.outputs()
        return not self.inputs() and outputs and all(self.pins[pin][1] in ("0", "1") for pin in outputs)


LIBERTY = re.compile(r'^[ \t]*(?:(cell|pin|bus|pg_pin|ff|latch|statetable|memory)[ \t]*\(([^)]*)\)[ \t]*\{'
                     r'|(direction|function|clock|clock_gating_integrated_cell)[ \t]*:[ \t]*"?([^";\n]*?)"?[ \t]*;)',
                     re.M)


def read_liberty(paths):
    """Pins, directions, functions and kinds of every cell in the libraries"""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise BreakdownError(f"{path}: missing")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        library = os.path.basename(path)
        cell = None
        pin = None
        for match in LIBERTY.finditer(text):
            group, name, attribute, value = match.groups()
            name = (name or "").strip().strip('"')
            if group == "cell":
                if name in cells:
                    raise BreakdownError(f"{path}: cell {name} also in {cells[name].library}")
                cell = cells[name] = Cell(name, library)
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = name
                cell.pins[pin] = [None, None, False]
            elif group == "pg_pin":
                pin = None
            elif group in ("ff", "latch", "statetable"):
                cell.sequential = True
                pin = None
            elif group == "memory":
                cell.memory = True
            elif attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif pin is not None and attribute == "direction":
                cell.pins[pin][0] = value
            elif pin is not None and attribute == "function":
                cell.pins[pin][1] = value
            elif pin is not None and attribute == "clock":
                cell.pins[pin][2] = value == "true"
        progress(f"read {library}")
    for cell in cells.values():
        if cell.clock_gate:
            cell.sequential = False
        cell.pins = {pin: tuple(fields) for pin, fields in cell.pins.items() if fields[0] != "internal"}
        for pin, (direction, _, _) in cell.pins.items():
            if direction not in ("input", "output", "inout"):
                raise BreakdownError(f"{cell.library}: {cell.name} pin {pin} has no direction")
    return cells


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.buses = {}
        self.alias = {}
        self.instances = {}


def read_netlist(path):
    """A flat structural Verilog netlist of one module"""
    if not os.path.isfile(path):
        raise BreakdownError(f"{path}: missing")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))
    tokens = VERILOG_TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def where():
        line = 1
        offset = len(text)
        for index, match in enumerate(VERILOG_TOKEN.finditer(text)):
            if index == position:
                offset = match.start()
                break
        line += text.count("\n", 0, offset)
        return f"{path}:{line}"

    def peek():
        if position >= len(tokens):
            raise BreakdownError(f"{path}: ends early")
        return tokens[position]

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token != expected:
            raise BreakdownError(f"{where()}: unparsed, expected '{expected}' and found '{token}'")
        position += 1
        return token

    def name():
        token = take()
        if not (token[0].isalpha() or token[0] in "_\\"):
            raise BreakdownError(f"{where()}: unparsed name '{token}'")
        return token.replace("\\", "")

    def number():
        token = take()
        if not token.isdigit():
            raise BreakdownError(f"{where()}: unparsed number '{token}'")
        return int(token)

    def bits(net):
        if net in netlist.buses:
            high, low = netlist.buses[net]
            step = -1 if high >= low else 1
            return [f"{net}[{index}]" for index in range(high, low + step, step)]
        return [net]

    def expression():
        token = peek()
        if token == ")":
            return []
        if token == "{":
            take("{")
            nets = expression()
            while peek() == ",":
                take(",")
                nets += expression()
            take("}")
            return nets
        if "'" in token:
            take()
            return [None]
        net = name()
        if peek() != "[":
            return bits(net)
        take("[")
        high = number()
        if peek() == ":":
            take(":")
            low = number()
            take("]")
            step = -1 if high >= low else 1
            return [f"{net}[{index}]" for index in range(high, low + step, step)]
        take("]")
        return [f"{net}[{high}]"]

    take("module")
    netlist.module = name()
    take("(")
    while peek() != ")":
        name()
        if peek() == ",":
            take(",")
    take(")")
    take(";")
    while peek() != "endmodule":
        keyword = peek()
        if keyword in ("input", "output", "inout", "wire"):
            take()
            span = None
            if peek() == "[":
                take("[")
                high = number()
                take(":")
                span = (high, number())
                take("]")
            while True:
                net = name()
                if span:
                    netlist.buses[net] = span
                if keyword != "wire":
                    for bit in bits(net):
                        netlist.ports[bit] = keyword
                if peek() != ",":
                    break
                take(",")
            take(";")
        elif keyword == "assign":
            take()
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise BreakdownError(f"{where()}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                if source is not None:
                    netlist.alias[target] = source
        else:
            master = name()
            instance = name()
            take("(")
            connections = []
            while peek() != ")":
                take(".")
                pin = name()
                take("(")
                connections.append((pin, expression()))
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            if instance in netlist.instances:
                raise BreakdownError(f"{where()}: instance {instance} declared twice")
            netlist.instances[instance] = (master, connections)
    take("endmodule")
    if position != len(tokens):
        raise BreakdownError(f"{where()}: unparsed text after endmodule")
    return netlist


# Structure

class Design:
    """Instances with their kind, unit and connectivity"""

    def __init__(self, netlist, cells, clock, hold_prefix, spare_prefix):
        self.netlist = netlist
        self.cells = cells
        self.kind = {}
        self.drivers = {}
        self.sinks = {}
        self.output_ports = {}
        self.findings = []
        self.register_clock_pins = 0
        self.memory_clock_pins = 0
        self.connect()
        self.classify(hold_prefix, spare_prefix)
        self.trace_clock(clock)

    def net(self, name):
        seen = 0
        while name in self.netlist.alias:
            name = self.netlist.alias[name]
            seen += 1
            if seen > 100:
                raise BreakdownError(f"assign loop at {name}")
        return name

    def connect(self):
        for port, direction in self.netlist.ports.items():
            net = self.net(port)
            if direction == "input":
                self.drivers[net] = ("port", port)
            else:
                self.output_ports.setdefault(net, []).append(port)
        for instance, (master, connections) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                if connections:
                    raise BreakdownError(f"{instance}: master {master} has pins but no Liberty")
                continue
            for pin, nets in connections:
                if pin not in cell.pins:
                    raise BreakdownError(f"{instance}: {master} has no pin {pin}")
                direction = cell.pins[pin][0]
                for net in nets:
                    if net is None:
                        continue
                    net = self.net(net)
                    if direction == "output":
                        if net in self.drivers:
                            raise BreakdownError(f"net {net} has two drivers, {self.drivers[net]} and {instance}")
                        self.drivers[net] = (instance, pin)
                    else:
                        self.sinks.setdefault(net, []).append((instance, pin))

    def classify(self, hold_prefix, spare_prefix):
        hold = re.compile(re.escape(hold_prefix) + r"\d+$")
        for instance, (master, connections) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if instance.startswith(spare_prefix):
                kind = "spare"
            elif cell is None or cell.is_tie():
                kind = "physical"
            elif cell.memory:
                kind = "macro"
            elif cell.sequential:
                kind = "register"
            elif cell.clock_gate:
                kind = "gate"
            elif hold.match(instance):
                if not cell.is_buffer():
                    raise BreakdownError(f"{instance}: named as a hold buffer, but {master} is no buffer")
                kind = "hold"
            else:
                kind = "logic"
            self.kind[instance] = kind

    def output_nets(self, instance):
        master, connections = self.netlist.instances[instance]
        cell = self.cells[master]
        return [self.net(net) for pin, nets in connections if cell.pins[pin][0] == "output"
                for net in nets if net is not None]

    def input_nets(self, instance):
        master, connections = self.netlist.instances[instance]
        cell = self.cells[master]
        return [self.net(net) for pin, nets in connections if cell.pins[pin][0] != "output"
                for net in nets if net is not None]

    def is_clock_pin(self, instance, pin):
        return self.cells[self.netlist.instances[instance][0]].pins[pin][2]

    def trace_clock(self, clock):
        """Buffers, inverters and clock gates from the clock port to the clock pins"""
        if self.netlist.ports.get(clock) != "input":
            raise BreakdownError(f"no input port {clock}")
        self.clock_tree = []
        pending = [self.net(clock)]
        seen = set(pending)
        while pending:
            net = pending.pop()
            for instance, pin in self.sinks.get(net, []):
                kind = self.kind[instance]
                master = self.netlist.instances[instance][0]
                clock_pin = self.is_clock_pin(instance, pin)
                if kind == "register" and clock_pin:
                    self.register_clock_pins += 1
                    continue
                if kind == "macro" and clock_pin:
                    self.memory_clock_pins += 1
                    continue
                if (kind == "gate" and clock_pin) or (kind in ("logic", "hold") and self.cells[master].is_buffer()):
                    if kind != "gate":
                        self.kind[instance] = "clock"
                    self.clock_tree.append(instance)
                    for output in self.output_nets(instance):
                        if output not in seen:
                            seen.add(output)
                            pending.append(output)
                    continue
                self.findings.append(f"the clock reaches {instance} ({master}) pin {pin}, which is no clock pin")
        for instance in self.clock_tree:
            self.kind[instance] = "clock"
        registers = sum(1 for kind in self.kind.values() if kind == "register")
        if registers != self.register_clock_pins:
            self.findings.append(f"the clock reaches {self.register_clock_pins} of {registers} register clock pins")


def unit_of(name, top):
    """Leading path of an instance name up to its first u_ level"""
    parts = name.split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return top


def unit_type(unit):
    return LANE.sub("[*]", unit)


class Attribution:
    """Units reached forward from every logic cell, as bit masks"""

    LOGIC = ("logic", "hold")

    def __init__(self, design):
        self.design = design
        top = design.netlist.module
        self.units = []
        self.index = {}
        self.endpoint_unit = {}
        for instance, kind in design.kind.items():
            master = design.netlist.instances[instance][0]
            if kind in ("register", "macro") or (kind == "clock" and design.cells[master].clock_gate):
                self.endpoint_unit[instance] = self.bit(unit_of(instance, top))
        self.spare_bit = self.bit("(spare cells)")
        self.port_bit = self.bit("(input to output ports)")
        self.port_units = {}
        for net, ports in design.output_ports.items():
            mask = self.backward(net)
            for port in ports:
                self.port_units[port] = mask
        self.reach = {}
        self.forward()

    def bit(self, unit):
        if unit not in self.index:
            self.index[unit] = len(self.units)
            self.units.append(unit)
        return 1 << self.index[unit]

    def backward(self, net):
        """Units of the registers and memories that launch an output port's net"""
        design = self.design
        mask = 0
        inputs = False
        pending = [net]
        seen = {net}
        while pending:
            current = pending.pop()
            driver = design.drivers.get(current)
            if driver is None:
                continue
            instance, _ = driver
            if instance == "port":
                inputs = True
                continue
            kind = design.kind[instance]
            if instance in self.endpoint_unit:
                mask |= self.endpoint_unit[instance]
            elif kind in self.LOGIC:
                for source in design.input_nets(instance):
                    if source not in seen:
                        seen.add(source)
                        pending.append(source)
        if not mask and inputs:
            mask = self.port_bit
        return mask

    def sink_mask(self, instance, pin):
        design = self.design
        kind = design.kind[instance]
        if kind == "spare":
            return self.spare_bit
        if instance in self.endpoint_unit and not design.is_clock_pin(instance, pin):
            return self.endpoint_unit[instance]
        if kind == "clock" or instance in self.endpoint_unit:
            design.findings.append(f"logic reaches {instance} pin {pin} on the clock tree")
        return 0

    def forward(self):
        design = self.design
        logic = [instance for instance, kind in design.kind.items() if kind in self.LOGIC]
        state = {}
        for root in logic:
            if root in self.reach:
                continue
            stack = [(root, None)]
            while stack:
                instance, children = stack.pop()
                if children is None:
                    if instance in self.reach:
                        continue
                    if state.get(instance) == "open":
                        raise BreakdownError(f"combinational loop through {instance}")
                    state[instance] = "open"
                    children = []
                    for net in design.output_nets(instance):
                        for sink, _ in design.sinks.get(net, []):
                            if design.kind[sink] in self.LOGIC and sink not in self.reach:
                                if state.get(sink) == "open":
                                    raise BreakdownError(f"combinational loop through {instance} and {sink}")
                                children.append(sink)
                    stack.append((instance, children))
                    stack.extend((child, None) for child in children)
                    continue
                mask = 0
                for net in design.output_nets(instance):
                    for port in design.output_ports.get(net, []):
                        mask |= self.port_units[port]
                    for sink, pin in design.sinks.get(net, []):
                        if design.kind[sink] in self.LOGIC:
                            mask |= self.reach[sink]
                        else:
                            mask |= self.sink_mask(sink, pin)
                self.reach[instance] = mask
                state[instance] = "done"

    def shares(self, instance):
        mask = self.reach[instance]
        units = [self.units[index] for index in range(len(self.units)) if mask >> index & 1]
        return units


# Tables

class Table:
    def __init__(self, columns, left=(0,)):
        self.columns = columns
        self.left = left
        self.rows = []

    def add(self, *cells):
        if len(cells) != len(self.columns):
            raise BreakdownError(f"table row of {len(cells)} cells for {len(self.columns)} columns")
        self.rows.append(["" if cell is None else str(cell) for cell in cells])

    def widths(self):
        return [max([len(title)] + [len(row[index]) for row in self.rows if row])
                for index, title in enumerate(self.columns)]

    def line(self, cells, widths):
        return "  ".join(cell.ljust(width) if index in self.left else cell.rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    def text(self):
        widths = self.widths()
        rule = "  ".join("-" * width for width in widths)
        lines = [self.line(self.columns, widths), rule]
        for row in self.rows:
            lines.append(rule if not row else self.line(row, widths))
        return "\n".join(lines) + "\n"

    def rst(self):
        widths = self.widths()
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, self.line(self.columns, widths), rule]
        for row in self.rows:
            if not row:
                lines.append("  ".join("-" * width for width in widths))
            else:
                lines.append(self.line(row, widths))
        lines.append(rule)
        return "\n".join(lines) + "\n"

    def rule(self):
        self.rows.append([])


def write(out, stem, title, notes, table, summary):
    with open(os.path.join(out, stem + ".txt"), "w") as handle:
        handle.write(title + "\n\n")
        if notes:
            handle.write(textwrap.fill(" ".join(notes), width=100) + "\n\n")
        handle.write(table.text())
        handle.write("\n" + summary + "\n")
    with open(os.path.join(out, stem + ".rst"), "w") as handle:
        handle.write(table.rst())
        handle.write("\n" + summary + "\n")
    progress(f"wrote {stem}.txt and {stem}.rst: {summary}")


def drive_of(text):
    whole, _, fraction = text.partition("p")
    return float(f"{whole or 0}.{fraction or 0}")


# Breakdown

GROUPS = (
    ("clock", "Clock tree buffers and clock gate"),
    ("register", "Registers (clock pins and internal)"),
    ("hold", "Hold buffers"),
    ("logic", "Other logic and repair buffers"),
    ("spare", "Spare cells, tied"),
    ("physical", "Tap, tie, filler and decap cells"),
    ("macro", "Memories (Liberty)"),
)


def breakdown(args, power, figures, macro_mw, cells, netlist, out):
    design = Design(netlist, cells, args.clock, args.hold_prefix, args.spare_prefix)
    progress(f"traced the clock tree from {args.clock}: {len(design.clock_tree)} cells, "
             f"{design.register_clock_pins} register and {design.memory_clock_pins} memory clock pins")

    # Tie the instance lists together
    missing = sorted(set(netlist.instances) - set(power))
    extra = sorted(set(power) - set(netlist.instances))
    if missing or extra:
        raise BreakdownError(f"{len(missing)} netlist instances without power (first {missing[:3]}), "
                             f"{len(extra)} power rows without instance (first {extra[:3]})")
    for instance, (master, _) in netlist.instances.items():
        if power[instance][0] != master:
            raise BreakdownError(f"{instance}: {master} in the netlist, {power[instance][0]} in the power table")
    unknown = sorted({master for master in macro_mw if master not in cells})
    if unknown:
        raise BreakdownError(f"power.macro_mw names {unknown}, which no Liberty holds")

    # Sum by group
    group_sum = {key: [0, [], [], [], []] for key, _ in GROUPS}
    assumed_total = 0.0
    macro_count = {}
    for instance, kind in design.kind.items():
        master, internal, switching, leakage = power[instance]
        key = "clock" if kind == "gate" else kind
        entry = group_sum[key]
        entry[0] += 1
        entry[1].append(internal)
        entry[2].append(switching)
        entry[3].append(leakage)
        if master in macro_mw:
            macro_count[master] = macro_count.get(master, 0) + 1
            assumed_total += macro_mw[master]
    for entry in group_sum.values():
        entry[1:4] = [math.fsum(values) for values in entry[1:4]]
    internal_total = math.fsum(entry[1] for entry in group_sum.values())
    switching_total = math.fsum(entry[2] for entry in group_sum.values())
    leakage_total = math.fsum(entry[3] for entry in group_sum.values())
    instance_total = internal_total + switching_total + leakage_total
    grand_total = instance_total + assumed_total

    # Check the sums against sign-off
    checks = [
        ("internal", internal_total, figures["internal_power_mw"]),
        ("switching", switching_total, figures["switching_power_mw"]),
        ("leakage", leakage_total, figures["leakage_power_mw"]),
        ("total with the assumed macro power", grand_total, figures["power_mw"]),
    ]
    failures = [f"{name} {value:.6f} mW against the sign-off figure {reference:.6f} mW"
                for name, value, reference in checks if abs(value - reference) > TOLERANCE_MW]
    if failures:
        raise BreakdownError("the groups do not add up: " + "; ".join(failures))
    progress(f"groups add up: {grand_total:.4f} mW = {instance_total:.4f} mW of instances + "
             f"{assumed_total:.4f} mW assumed, sign-off {figures['power_mw']:.4f} mW")

    total = figures["power_mw"]
    os.makedirs(out, exist_ok=True)
    write_groups(out, design, group_sum, macro_mw, macro_count, assumed_total,
                 (internal_total, switching_total, leakage_total, grand_total), total)
    write_signoff_split(out, design, power, group_sum, assumed_total, figures)
    write_clock_tree(out, design, power)

    attribution = Attribution(design)
    progress(f"attributed {len(attribution.reach)} logic cells to {len(attribution.units)} units")
    write_units(out, design, power, attribution, macro_mw, total)
    write_instance_units(out, design, attribution)
    write_cell_types(out, design, power, macro_mw, total)
    write_headroom(out, design, power, cells, total)

    for finding in design.findings[:20]:
        progress(f"finding: {finding}")
    with open(os.path.join(out, "findings.txt"), "w") as handle:
        handle.write("".join(finding + "\n" for finding in design.findings))
    return design


def write_groups(out, design, group_sum, macro_mw, macro_count, assumed_total, totals, total):
    table = Table(["Group", "Cells", "Internal mW", "Switching mW", "Dynamic mW", "Leakage mW",
                   "Assumed mW", "Total mW", "Share %"])
    for key, label in GROUPS:
        cells, internal, switching, leakage = group_sum[key][:4]
        row_total = internal + switching + leakage
        table.add(label, count(cells), milliwatts(internal), milliwatts(switching),
                  milliwatts(internal + switching), milliwatts(leakage), "", milliwatts(row_total),
                  share(row_total, total))
    for master, number in sorted(macro_count.items()):
        assumed = number * macro_mw[master]
        table.add(f"Memories, assumed {macro_mw[master]:g} mW each", count(number), "", "", "", "",
                  milliwatts(assumed), milliwatts(assumed), share(assumed, total))
    table.rule()
    internal, switching, leakage, grand = totals
    table.add("Total", count(sum(entry[0] for entry in group_sum.values())), milliwatts(internal),
              milliwatts(switching), milliwatts(internal + switching), milliwatts(leakage),
              milliwatts(assumed_total), milliwatts(grand), share(grand, total))
    kinds = {}
    for instance in design.clock_tree:
        cell = design.cells[design.netlist.instances[instance][0]]
        if cell.clock_gate:
            kind = "clock gate"
        else:
            kind = "inverter" if "!" in cell.pins[cell.outputs()[0]][1] else "buffer"
        kinds[kind] = kinds.get(kind, 0) + 1
    tree = ", ".join(f"{number} {kind}{'s' if number > 1 else ''}" for kind, number in sorted(kinds.items()))
    holds = {}
    for instance, kind in design.kind.items():
        if kind == "hold":
            master = design.netlist.instances[instance][0]
            holds[master] = holds.get(master, 0) + 1
    hold_types = " and ".join(f"{number:,} {master}" for master, number in sorted(holds.items()))
    notes = [
        "The clock tree is traced in the netlist from port core_clk through buffers, inverters and clock gates",
        f"to {design.register_clock_pins:,} register and {design.memory_clock_pins} memory clock pins. "
        f"It holds {len(design.clock_tree)} cells ({tree}).",
        "Switching power is counted on the driver's output net, so the clock tree's switching contains the",
        "register and memory clock pins' capacitance, and the registers' switching is that of their Q and QN nets.",
        "Register internal power contains the clock pins' internal power. Hold buffers are the cells named",
        f"hold<N> ({hold_types}). Sign-off adds power.macro_mw to each memory. That power",
        "is not in the instance table, so it stands in the Assumed column. Each group's Dynamic column is",
        "internal plus switching, and the Leakage column's total is the leakage of every cell as one group.",
    ]
    summary = (f"The groups add up to {totals[3]:.4f} mW against the sign-off figure of {total:.4f} mW, "
               f"{totals[0] + totals[1] + totals[2]:.4f} mW in the instances (leakage {totals[2]:.4f} mW) and "
               f"{assumed_total:.4f} mW assumed for the memories.")
    write(out, "groups", "Power by group at TT on the workload", notes, table, summary)


def write_signoff_split(out, design, power, group_sum, assumed_total, figures):
    def total(key):
        return sum(group_sum[key][1:4])

    spare_flops = [instance for instance, kind in design.kind.items()
                   if kind == "spare" and design.cells.get(design.netlist.instances[instance][0])
                   and design.cells[design.netlist.instances[instance][0]].sequential]
    spare_flop_mw = math.fsum(sum(power[instance][1:4]) for instance in spare_flops)
    here = {
        "clock": total("clock"),
        "sequential": total("register") + spare_flop_mw,
        "combinational": total("hold") + total("logic") + total("physical") + total("spare") - spare_flop_mw,
        "macro": total("macro") + assumed_total,
    }
    table = Table(["Sign-off group", "Sign-off mW", "Here mW", "Difference mW", "Groups here"], left=(0, 4))
    rows = (
        ("clock", "clock tree buffers and clock gate"),
        ("sequential", f"registers and the {len(spare_flops)} spare flops"),
        ("combinational", "hold, logic, tie and the other spare cells"),
        ("macro", "memories with their assumed power"),
    )
    for key, groups in rows:
        reference = figures[f"{key}_power_mw"]
        table.add(key, milliwatts(reference), milliwatts(here[key]), f"{here[key] - reference:+.4f}", groups)
    table.rule()
    table.add("total", milliwatts(figures["power_mw"]), milliwatts(sum(here.values())),
              f"{sum(here.values()) - figures['power_mw']:+.4f}", "")
    worst = max(abs(here[key] - figures[f"{key}_power_mw"]) for key in here)
    summary = f"The largest difference from sign-off's own split is {worst:.4f} mW."
    write(out, "signoff_split", "Groups against sign-off's clock, sequential, combinational and macro split",
          [], table, summary)


def write_clock_tree(out, design, power):
    with open(os.path.join(out, "clock_tree.txt"), "w") as handle:
        handle.write("instance\tcell\ttotal_mw\n")
        for instance in sorted(design.clock_tree):
            handle.write(f"{instance}\t{power[instance][0]}\t{sum(power[instance][1:4]):.6f}\n")


def write_units(out, design, power, attribution, macro_mw, total):
    top = design.netlist.module
    rows = {}

    def row(name):
        return rows.setdefault(name, {"lanes": set(), "registers": 0, "memories": 0, "logic_cells": 0.0,
                                      "register": 0.0, "memory": 0.0, "hold": 0.0, "logic": 0.0})

    special = {"clock": "(clock tree)", "gate": "(clock tree)", "spare": "(spare cells)",
               "physical": "(tap, tie, filler and decap)"}
    for instance, kind in design.kind.items():
        master, internal, switching, leakage = power[instance]
        value = internal + switching + leakage
        if kind in special:
            entry = row(special[kind])
            entry["logic_cells"] += 1
            entry["logic"] += value
        elif kind == "register":
            unit = unit_of(instance, top)
            entry = row(unit_type(unit))
            entry["lanes"].add(unit)
            entry["registers"] += 1
            entry["register"] += value
        elif kind == "macro":
            unit = unit_of(instance, top)
            entry = row(unit_type(unit))
            entry["lanes"].add(unit)
            entry["memories"] += 1
            entry["memory"] += value + macro_mw.get(master, 0.0)
        else:
            units = attribution.shares(instance)
            if not units:
                units = ["(logic reaching no endpoint)"]
            part = value / len(units)
            for unit in units:
                entry = row(unit_type(unit))
                if not unit.startswith("("):
                    entry["lanes"].add(unit)
                entry["logic_cells"] += 1.0 / len(units)
                entry["hold" if kind == "hold" else "logic"] += part

    table = Table(["Unit", "Lanes", "Registers", "Memories", "Other cells", "Registers mW", "Memories mW",
                   "Hold mW", "Other mW", "Total mW", "Share %"])
    order = sorted(rows, key=lambda name: (name.startswith("("), -sum(rows[name][key] for key in
                                                                       ("register", "memory", "hold", "logic"))))
    grand = 0.0
    for name in order:
        entry = rows[name]
        value = entry["register"] + entry["memory"] + entry["hold"] + entry["logic"]
        grand += value
        lanes = len(entry["lanes"]) if name.startswith("g_lane") else ""
        table.add(name, lanes, count(entry["registers"]), count(entry["memories"]),
                  count(round(entry["logic_cells"])), milliwatts(entry["register"]), milliwatts(entry["memory"]),
                  milliwatts(entry["hold"]), milliwatts(entry["logic"]), milliwatts(value), share(value, total))
    table.rule()
    table.add("Total", "", count(sum(entry["registers"] for entry in rows.values())),
              count(sum(entry["memories"] for entry in rows.values())),
              count(round(sum(entry["logic_cells"] for entry in rows.values()))),
              milliwatts(sum(entry["register"] for entry in rows.values())),
              milliwatts(sum(entry["memory"] for entry in rows.values())),
              milliwatts(sum(entry["hold"] for entry in rows.values())),
              milliwatts(sum(entry["logic"] for entry in rows.values())), milliwatts(grand), share(grand, total))
    if abs(grand - total) > TOLERANCE_MW:
        raise BreakdownError(f"the units add up to {grand:.6f} mW, not {total:.6f} mW")

    ports = {}
    for port, mask in attribution.port_units.items():
        bus = re.sub(r"\[\d+\]$", "", port)
        ports.setdefault(bus, set()).update(unit_type(unit) for unit in
                                            [attribution.units[index] for index in range(len(attribution.units))
                                             if mask >> index & 1])
    with open(os.path.join(out, "ports.txt"), "w") as handle:
        for bus in sorted(ports):
            handle.write(f"{bus}\t{' '.join(sorted(ports[bus])) or '(constant)'}\n")

    notes = [
        "A register or memory belongs to the unit in its name, the path up to its first u_ level, and a lane's",
        "units are summed into one row per unit type. A register outside every unit belongs to",
        f"{top}. Every other cell is followed forward through logic to the first register or memory input,",
        "clock gate enable or output port, and its power is split equally among the units so reached, each lane",
        "counting as its own unit. An output port belongs to the units whose registers or memories launch it,",
        "traced backward through logic. The Memories column contains the power.macro_mw assumed for each",
        "memory. Other cells counts every cell that is neither register nor memory, split like its power,",
        "and Other mW is their power less that of the hold buffers. The rows in parentheses hold no unit.",
    ]
    units = [name for name in order if not name.startswith("(")]
    top_row = order[0]
    top_value = sum(rows[top_row][key] for key in ("register", "memory", "hold", "logic"))
    summary = (f"The {len(units)} unit types and the rows in parentheses add up to {grand:.4f} mW, and {top_row} "
               f"draws the most, {top_value:.4f} mW ({share(top_value, total)} %), {rows[top_row]['memory']:.4f} mW "
               f"of it in its memories.")
    write(out, "units", "Power by unit at TT on the workload", notes, table, summary)


def write_instance_units(out, design, attribution):
    """Each instance's kind and unit types, as the units table counts them, for later passes"""
    top = design.netlist.module
    special = {"clock": "(clock tree)", "gate": "(clock tree)", "spare": "(spare cells)",
               "physical": "(tap, tie, filler and decap)"}
    with open(os.path.join(out, "instance_units.tsv"), "w") as handle:
        handle.write("# instance\tkind\tunit types, split equally\n")
        for instance, kind in sorted(design.kind.items()):
            if kind in special:
                units = [special[kind]]
            elif kind in ("register", "macro"):
                units = [unit_type(unit_of(instance, top))]
            else:
                units = [unit_type(unit) for unit in attribution.shares(instance)] or ["(logic reaching no endpoint)"]
            handle.write(f"{instance}\t{kind}\t{' '.join(units)}\n")


def write_cell_types(out, design, power, macro_mw, total):
    masters = {}
    for instance, (master, internal, switching, leakage) in power.items():
        entry = masters.setdefault(master, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += macro_mw.get(master, 0.0)
    ranked = sorted(masters.items(), key=lambda item: -sum(item[1][1:]))[:20]
    table = Table(["Rank", "Cell type", "Count", "Internal mW", "Switching mW", "Leakage mW", "Assumed mW",
                   "Total mW", "Share %"], left=(0, 1))
    top_sum = 0.0
    for rank, (master, (number, internal, switching, leakage, assumed)) in enumerate(ranked, 1):
        value = internal + switching + leakage + assumed
        top_sum += value
        table.add(rank, master, count(number), milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                  milliwatts(assumed) if assumed else "", milliwatts(value), share(value, total))
    table.rule()
    table.add("Top", "twenty types", count(sum(entry[0] for _, entry in ranked)), "", "", "", "",
              milliwatts(top_sum), share(top_sum, total))
    notes = ["Cell types are ranked by total power, which for the memory contains the power.macro_mw assumed",
             "for each instance."]
    summary = (f"The twenty largest cell types draw {top_sum:.4f} mW, {share(top_sum, total)} % of the "
               f"{total:.4f} mW, out of {len(masters)} types in the engine.")
    write(out, "cell_types", "Twenty largest cell types at TT on the workload", notes, table, summary)


def write_headroom(out, design, power, cells, total):
    families = {}
    for name, cell in cells.items():
        match = CELL_NAME.match(name)
        if match:
            key = (match["base"], match["suffix"].replace("f", ""), match["flavor"])
            families.setdefault(key, []).append((drive_of(match["drive"]), name))

    smaller = {}
    mismatched = set()
    for instance, kind in design.kind.items():
        master = power[instance][0]
        if kind not in ("logic", "hold") or master in smaller:
            continue
        match = CELL_NAME.match(master)
        choices = []
        if match:
            drive = drive_of(match["drive"])
            key = (match["base"], match["suffix"].replace("f", ""), match["flavor"])
            for other_drive, other in families.get(key, []):
                if other_drive < drive:
                    if cells[other].functions() == cells[master].functions():
                        choices.append((other_drive, other))
                    else:
                        mismatched.add(f"{master} and {other}")
        smaller[master] = [name for _, name in sorted(choices, reverse=True)]

    rows = {}
    for instance, kind in design.kind.items():
        master = power[instance][0]
        if kind in ("logic", "hold") and smaller[master]:
            entry = rows.setdefault(master, [0, 0, 0.0])
            entry[0] += 1
            entry[1] += kind == "hold"
            entry[2] += sum(power[instance][1:4])
    table = Table(["Cell type", "Cells", "Of them hold", "Smaller drives", "Total mW", "Share %"], left=(0, 3))
    for master, (number, hold, value) in sorted(rows.items(), key=lambda item: -item[1][2]):
        names = " ".join(re.sub(r"_ASAP7_75t_\w+$", "", name) for name in smaller[master][:3])
        if len(smaller[master]) > 3:
            names += f" and {len(smaller[master]) - 3} more"
        table.add(master, count(number), count(hold) if hold else "", names, milliwatts(value), share(value, total))
    headroom = sum(entry[2] for entry in rows.values())
    cells_total = sum(entry[0] for entry in rows.values())
    hold_mw = 0.0
    for instance, kind in design.kind.items():
        if kind == "hold" and smaller[power[instance][0]]:
            hold_mw += sum(power[instance][1:4])
    table.rule()
    table.add("Total", count(cells_total), count(sum(entry[1] for entry in rows.values())), "",
              milliwatts(headroom), share(headroom, total))
    notes = [
        "A cell counts if it is logic or a hold buffer (not a register, clock tree cell, memory, spare, tap,",
        "tie, filler or decap) and the libraries read hold a smaller drive of its name and threshold with the",
        "same output function (an f variant counts as the same name). The figure is the power of those",
        "cells, not a saving, and comes before the timing, hold and port cone rules of the resizing pass.",
    ]
    if mismatched:
        notes.append("Same name, other function, left out: " + ", ".join(sorted(mismatched)) + ".")
    summary = (f"{cells_total:,} cells of {len(rows)} types have a smaller drive and draw {headroom:.4f} mW, "
               f"{share(headroom, total)} % of the engine's power, of which {hold_mw:.4f} mW is in hold buffers.")
    write(out, "headroom", "Downsizing headroom at TT on the workload", notes, table, summary)


# Self-test

def selftest(args, power, figures, macro_mw, cells, netlist, out):
    """Doctored inputs that the checks must refuse"""
    cases = []

    def doctor_power():
        doctored = dict(power)
        name = next(instance for instance, row in power.items() if row[2] > 0)
        master, internal, switching, leakage = doctored[name]
        doctored[name] = (master, internal, switching + 0.001, leakage)
        breakdown(args, doctored, figures, macro_mw, cells, netlist, os.path.join(out, "doctored_power"))
    cases.append(("power", "one instance's switching raised by 1 uW", doctor_power))

    def doctor_macro():
        doctored = {master: value + 0.01 for master, value in macro_mw.items()}
        breakdown(args, power, figures, doctored, cells, netlist, os.path.join(out, "doctored_macro"))
    cases.append(("macro", "the assumed power of each memory raised by 10 uW", doctor_macro))

    def doctor_instance():
        doctored = dict(power)
        doctored.pop(next(instance for instance, row in power.items() if row[0].startswith("SDFH")))
        breakdown(args, doctored, figures, macro_mw, cells, netlist, os.path.join(out, "doctored_instance"))
    cases.append(("instance", "one register left out of the power table", doctor_instance))

    def doctor_line():
        path = os.path.join(out, "doctored_line.tsv")
        with open(args.power) as source, open(path, "w") as target:
            for number, line in enumerate(source):
                target.write(line.replace("\t", " ", 1) if number == 10 else line)
        try:
            read_power(path)
        finally:
            os.remove(path)
    cases.append(("line", "a power table line with a space for a tab", doctor_line))

    missed = 0
    for name, description, case in cases:
        progress(f"selftest {name}: {description}, expected to fail")
        try:
            case()
        except BreakdownError as error:
            progress(f"selftest {name} caught: {error}")
            continue
        missed += 1
        progress(f"selftest {name} MISSED")
    progress(f"selftest {'PASS' if not missed else 'FAIL'}, {len(cases) - missed} of {len(cases)} cases caught")
    return missed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--config", required=True, help="sign-off configuration, for power.macro_mw")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and memory Liberty at the power corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--hold-prefix", default="hold")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--selftest", action="store_true", help="check that doctored inputs fail")
    args = parser.parse_args()

    start = time.time()
    try:
        os.makedirs(args.out, exist_ok=True)
        power = read_power(args.power)
        progress(f"read {len(power):,} instances from {args.power}")
        figures = read_report(args.report)
        progress(f"sign-off power {figures['power_mw']:.4f} mW in {args.report}")
        macro_mw, configs = read_config(args.config)
        progress(f"assumed macro power {macro_mw or 'none'} from {', '.join(configs)}")
        cells = read_liberty(args.liberty)
        progress(f"read {len(cells):,} Liberty cells in {time.time() - start:.0f} s")
        netlist = read_netlist(args.netlist)
        progress(f"read {len(netlist.instances):,} instances and {len(netlist.ports)} port bits of "
                 f"{netlist.module} in {time.time() - start:.0f} s")
        if args.selftest:
            passed = selftest(args, power, figures, macro_mw, cells, netlist, args.out)
        else:
            breakdown(args, power, figures, macro_mw, cells, netlist, args.out)
            passed = True
    except BreakdownError as error:
        progress(f"FAIL {error}")
        return 1
    except OSError as error:
        progress(f"FAIL {error}")
        return 1
    progress(f"{'done' if passed else 'FAIL'} in {time.time() - start:.0f} s, output in {args.out}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
