#!/usr/bin/env python3
"""Scan shift simulation of a routed netlist."""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import simulation  # noqa: E402

ENGINE = "ldpc_engine"
TOP = "hosur_ldpc"
ENGINE_CHAINS = 4
TOP_CHAINS = 34
MARGIN = 256
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<string>"[^"]*")
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.VERBOSE | re.DOTALL)

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
PLAIN_STORAGE = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_")
CELL_HEADER = re.compile(r"^module\s+(\w+)\s*[(;]", re.MULTILINE)
CELL_OUTPUT = re.compile(r"^\s*output\s+([^;]+);", re.MULTILINE)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = {}


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokens_of(text, path):
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"{path}: unparsed text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        result.append((kind, value))
    if position != len(text):
        raise NetlistError(f"{path}: unparsed text at offset {position}")
    return result


class Parser:
    """Structural Verilog as the router writes it."""

    def __init__(self, path):
        self.path = path
        with open(path) as source:
            self.tokens = tokens_of(source.read(), path)
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {value!r} at token {self.index}")
        self.index += 1
        return value

    def modules(self):
        result = {}
        while self.peek() is not None:
            keyword = self.take()
            if keyword != "module":
                raise NetlistError(f"{self.path}: expected module, found {keyword!r}")
            module = self.module()
            result[module.name] = module
        return result

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.take())
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                bits = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if bits:
                        module.ranges[name] = bits
                    if word != "wire":
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    module.assigns[target] = source
            else:
                self.instance(module, word)

    def instance(self, module, master):
        name = self.take()
        instance = Instance(master, name)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        module.instances[name] = instance

    def expression(self, module):
        """Bits of an expression, most significant first."""
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind, value = self.tokens[self.index]
        self.index += 1
        if kind == "number":
            return [f"'{value}"] * constant_width(value)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                return [f"{value}[{i}]" for i in bit_range(msb, lsb)]
            self.take("]")
            return [f"{value}[{msb}]"]
        if value in module.ranges:
            return [f"{value}[{i}]" for i in bit_range(*module.ranges[value])]
        return [value]


def constant_width(value):
    return int(value.split("'")[0]) if value.split("'")[0] else 32


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def cell_outputs(path):
    """Output pins of every cell model, by master name."""
    with open(path) as source:
        text = source.read()
    outputs = {}
    for chunk in text.split("endmodule"):
        header = CELL_HEADER.search(chunk)
        if not header:
            continue
        pins = set()
        for declaration in CELL_OUTPUT.findall(chunk):
            pins.update(name.strip() for name in declaration.split(","))
        outputs[header.group(1)] = pins
    return outputs


class Design:
    """Drivers of every net bit, by module."""

    def __init__(self, modules, kit_outputs):
        self.modules = modules
        self.kit_outputs = kit_outputs
        self.drivers = {}
        for module in modules.values():
            self.drivers[module.name] = self.index_drivers(module)

    def outputs_of(self, master):
        if master in self.modules:
            module = self.modules[master]
            return {port for port in module.ports if module.directions.get(port) == "output"}
        if master.startswith("fakeram7_"):
            return {"rd_out"}
        if master not in self.kit_outputs:
            raise NetlistError(f"no model of cell {master}")
        return self.kit_outputs[master]

    def index_drivers(self, module):
        drivers = {}
        for instance in module.instances.values():
            outputs = self.outputs_of(instance.master)
            for pin, bits in instance.pins.items():
                if pin not in outputs:
                    continue
                for offset, net in enumerate(bits):
                    if net in drivers:
                        raise NetlistError(f"{module.name}: net {net} has two drivers")
                    drivers[net] = (instance, pin, len(bits) - 1 - offset)
        return drivers

    def trace(self, module_name, net, limit):
        """Walk back from a net to the input port that starts its chain."""
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        flops = []
        inverted = 0
        for _ in range(limit):
            if module.directions.get(net.split("[")[0]) == "input" and net not in drivers:
                flops.reverse()
                return net, flops, inverted
            if net in module.assigns:
                net = module.assigns[net]
                continue
            if net.startswith("'"):
                raise NetlistError(f"{module_name}: chain reaches the constant {net[1:]}")
            if net not in drivers:
                raise NetlistError(f"{module_name}: chain reaches the undriven net {net}")
            instance, pin, bit = drivers[net]
            if SCAN_FLOP.match(instance.master) and pin == "QN":
                flops.append(instance.name)
                inverted ^= 1
                net = single(instance, "SI", module_name)
            elif BUFFER.match(instance.master) or INVERTER.match(instance.master):
                inverted ^= 1 if INVERTER.match(instance.master) else 0
                net = single(instance, "A", module_name)
            elif instance.master in self.modules:
                child = self.modules[instance.master]
                start, child_flops, child_inverted = self.trace(child.name, f"{pin}[{bit}]"
                                                                if pin in child.ranges else pin, limit)
                flops.extend(f"{instance.name}/{name}" for name in reversed(child_flops))
                inverted ^= child_inverted
                start_port, start_bit = split_bit(start)
                bits = instance.pins.get(start_port)
                if not bits:
                    raise NetlistError(f"{module_name}: {instance.name}.{start_port} is unconnected")
                net = bits[len(bits) - 1 - start_bit]
            else:
                raise NetlistError(f"{module_name}: chain reaches {instance.master} {instance.name} pin {pin}")
        raise NetlistError(f"{module_name}: chain through {net} does not end within {limit} steps (a loop)")


def single(instance, pin, module_name):
    bits = instance.pins.get(pin)
    if not bits or len(bits) != 1:
        raise NetlistError(f"{module_name}: {instance.master} {instance.name} has no net on {pin}")
    return bits[0]


def split_bit(net):
    match = re.match(r"^(.*)\[(\d+)\]$", net)
    return (match.group(1), int(match.group(2))) if match else (net, 0)


def scan_flops(module):
    return {name for name, instance in module.instances.items() if SCAN_FLOP.match(instance.master)}


def trace_level(design, level, chains, spares=None):
    """Trace every chain of a level; return (length, inverted) per chain."""
    module = design.modules[level]
    limit = 4 * sum(len(m.instances) for m in design.modules.values()) + 16
    table = []
    seen = {}
    for chain in range(chains):
        start, flops, inverted = design.trace(level, f"scan_out[{chain}]", limit)
        if start != f"scan_in[{chain}]":
            raise NetlistError(f"chain {chain}: scan_out[{chain}] traces back to {start}, not scan_in[{chain}]")
        if not flops:
            raise NetlistError(f"chain {chain}: no flop between scan_in[{chain}] and scan_out[{chain}]")
        for name in flops:
            if name in seen:
                raise NetlistError(f"chain {chain}: flop {name} is also on chain {seen[name]}")
            seen[name] = chain
        table.append((len(flops), inverted))
        print(f"scan_shift: chain {chain} traced, {len(flops)} flops, "
              f"{'inverting' if inverted else 'not inverting'}", flush=True)

    # Every flop of every level must be a scan flop and sit on a chain
    for child in design.modules.values():
        plain = sorted(name for name, instance in child.instances.items()
                       if PLAIN_STORAGE.match(instance.master))
        if plain:
            raise NetlistError(f"{child.name}: {len(plain)} flops or latches have no scan input, "
                               f"the first {plain[0]}")
    expected = set(scan_flops(module))
    for instance in module.instances.values():
        if instance.master in design.modules:
            expected.update(f"{instance.name}/{name}" for name in scan_flops(design.modules[instance.master]))
    if spares is not None:
        expected = skip_spares(design, level, expected, seen, spares)
    missing = sorted(expected - set(seen))
    if missing:
        raise NetlistError(f"{len(missing)} scan flops are on no chain, the first {missing[0]}")
    return table


def skip_spares(design, level, expected, seen, spares):
    """Take the listed spare flops out of the flops expected on a chain."""
    module = design.modules[level]
    names = set(spares.get(level, []))
    for instance in module.instances.values():
        if instance.master in design.modules:
            names.update(f"{instance.name}/{name}" for name in spares.get(instance.master, []))
    stale = []
    for name in sorted(names):
        owner, _, leaf = name.rpartition("/")
        child = design.modules[module.instances[owner].master] if owner else module
        if leaf not in child.instances:
            stale.append(name)
    if stale:
        raise NetlistError(f"{len(stale)} listed spare cells are not in the netlist, the first {stale[0]}")
    chained = sorted(name for name in names if name in seen)
    if chained:
        raise NetlistError(f"{len(chained)} listed spare flops are on a chain, the first {chained[0]} "
                           f"on chain {seen[chained[0]]}")
    skipped = expected & names
    print(f"scan_shift: {len(skipped)} spare flops of the lists skipped, {len(expected) - len(skipped)} "
          f"scan flops expected on the chains", flush=True)
    return expected - names


def read_spares(path):
    names = []
    with open(path) as handle:
        for line in handle:
            name = line.strip()
            if name and not name.startswith("#"):
                names.append(name)
    if not names:
        raise NetlistError(f"{path} lists no spare cell")
    return names


def read_design(netlists, kit_outputs):
    modules = {}
    for path in netlists:
        if not os.path.isfile(path):
            raise NetlistError(f"{path} is missing")
        start = time.time()
        found = Parser(path).modules()
        print(f"scan_shift: read {path}: {', '.join(found)} in {time.time() - start:.0f} s", flush=True)
        for name, module in found.items():
            # The top's netlist names the engine as a box without body
            if name in modules and not module.instances:
                continue
            modules[name] = module
    return Design(modules, kit_outputs)


def run_simulation(args, level, table, netlists, work):
    chains_file = os.path.join(work, "chains.hex")
    with open(chains_file, "w") as out:
        for length, inverted in table:
            out.write(f"{length:06x}{inverted:02x}\n")

    cells = os.path.join(work, "cells.v")
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as out:
        if level == TOP:
            out.write("+define+SCAN_SHIFT_TOP\n")
        for path in [cells, os.path.join(REPOSITORY, "tb/models/fakeram7_256x256.sv"), *netlists,
                     os.path.join(REPOSITORY, "tb/scan_shift_tb.sv")]:
            out.write(os.path.abspath(path) + "\n")

    # Shift each chain's length twice over, so that a whole chain of pattern comes out
    cycles = 2 * max(length for length, _ in table) + MARGIN
    command = [*args.simulator.split(), "netlist", "scan_shift_tb", file_list,
               f"+chains={chains_file}", f"+cycles={cycles}", f"+seed={args.seed}"]
    print(f"scan_shift: simulating {len(table)} chains for {cycles} shift cycles", flush=True)
    print(f"scan_shift: {' '.join(command)}", flush=True)
    log_path = os.path.join(work, "sim.log")
    run = simulation.run(command, log_path, args.timeout, "scan_shift_tb:")
    print(f"scan_shift: simulation ended with code {run.code} after {run.seconds:.0f} s (log {log_path})",
          flush=True)

    results = {}
    summary = None
    for line in run.lines:
        match = re.match(r"scan_shift_tb: chain (\d+) length (\d+) inverted ([01]) "
                         r"compared (\d+) wrong (\d+) (PASS|FAIL)$", line)
        if match:
            results[int(match.group(1))] = match.groups()
        match = re.match(r"scan_shift_tb: (\d+) passed, (\d+) failed$", line)
        if match:
            summary = (int(match.group(1)), int(match.group(2)))

    faults = []
    if run.timed_out:
        faults.append(f"simulation timed out after {args.timeout} s")
    elif run.code != 0:
        faults.append(f"simulator exited with {run.code}")
        print("\n".join(simulation.tail(run, "scan_shift_tb:")))
    for chain, (length, inverted) in enumerate(table):
        if chain not in results:
            faults.append(f"chain {chain}: no result")
            continue
        _, simulated_length, simulated_inverted, compared, wrong, verdict = results[chain]
        if int(simulated_length) != length or int(simulated_inverted) != inverted:
            faults.append(f"chain {chain}: bench used length {simulated_length}, expected {length}")
        if verdict != "PASS" or int(wrong) != 0 or int(compared) < length + MARGIN:
            faults.append(f"chain {chain}: {wrong} wrong bits of {compared}")
    if summary is None:
        faults.append("no summary line from the bench")
    elif summary != (len(table), 0):
        faults.append(f"bench summary {summary[0]} passed, {summary[1]} failed")
    return faults


def check_level(args, level, netlists, work, spares=None):
    os.makedirs(work, exist_ok=True)
    kit_cells = os.path.join(work, "cells.v")
    if cell_models.write(kit_cells) != 0:
        return ["cell models could not be written"]
    try:
        design = read_design(netlists, cell_outputs(kit_cells))
        if level not in design.modules:
            raise NetlistError(f"no module {level} in {' '.join(netlists)}")
        table = trace_level(design, level, TOP_CHAINS if level == TOP else ENGINE_CHAINS, spares)
    except (NetlistError, OSError) as error:
        return [f"trace: {error}"]
    return run_simulation(args, level, table, netlists, work)


def report(level, faults):
    for fault in faults:
        print(f"scan_shift: FAIL {level}: {fault}")
    print(f"scan_shift: {level} {'PASS' if not faults else 'FAIL'}", flush=True)
    return 0 if not faults else 1


# Mutants of the selftest, each an edit of a copy of the engine netlist
def mutate_swap(text):
    """Swap the scan inputs of two flops far apart in the netlist."""
    sources = re.findall(r"\.SI\(([^)]+)\)", text)
    first, second = sources[100], sources[-100]
    text = text.replace(f".SI({first})", ".SI(@SWAP@)", 1)
    text = text.replace(f".SI({second})", f".SI({first})", 1)
    return text.replace(".SI(@SWAP@)", f".SI({second})", 1), f"scan inputs {first} and {second} swapped"


def mutate_enable(text):
    """Tie the scan enable of one flop low."""
    match = list(re.finditer(r"\.SE\(([^)]+)\)", text))[200]
    return text[:match.start()] + ".SE(1'b0)" + text[match.end():], "one flop's scan enable tied low"


def mutate_invert(text):
    """Turn the buffer behind scan_in[0] into an inverter, which the trace must follow."""
    match = re.search(r"^ BUFx(\d+)\w*_ASAP7_75t_(L|SL) (\S+) \(\.A\(scan_in\[0\]\)", text, re.MULTILINE)
    if not match:
        raise NetlistError("no buffer on scan_in[0]")
    drive = min(int(match.group(1)), 4)
    replaced = f" INVx{drive}_ASAP7_75t_{match.group(2)} {match.group(3)} (.A(scan_in[0])"
    return text[:match.start()] + replaced + text[match.end():], f"buffer {match.group(3)} made an inverter"


# A flop named as a spare but missing from the list, which must still count as off its chain
SPARE_LIKE = "spare_check9_flop0"


def mutate_spare(text):
    """Add a tied scan flop outside every chain, named like a spare."""
    tie = "spare_check9_tie1"
    cells = (f" wire {tie};\n TIELOx1_ASAP7_75t_L {tie} (.L({tie}));\n"
             f" SDFHx1_ASAP7_75t_L {SPARE_LIKE} (.CLK({tie}),\n    .D({tie}),\n    .SE({tie}),\n    .SI({tie}));\n")
    end = text.rindex("endmodule")
    return text[:end] + cells + text[end:], f"flop {SPARE_LIKE} off every chain and not in the spare list"


SELFTESTS = [
    ("swap", mutate_swap, False),
    ("enable", mutate_enable, False),
    ("invert", mutate_invert, True),
]

# Run only with a spare list, so that the selftest of a level without spares stays as it was
SPARE_SELFTESTS = [
    ("spare", mutate_spare, False),
]


def selftest(args):
    failures = 0
    spares = None
    tests = SELFTESTS
    if args.spares:
        try:
            spares = {ENGINE: read_spares(args.spares)}
        except (NetlistError, OSError) as error:
            print(f"scan_shift: selftest FAIL: {error}")
            return 1
        tests = SELFTESTS + SPARE_SELFTESTS
    for name, mutate, should_pass in tests:
        work = os.path.join(args.work, f"selftest_{name}")
        os.makedirs(work, exist_ok=True)
        try:
            with open(args.netlist) as source:
                text, description = mutate(source.read())
        except (NetlistError, OSError, IndexError) as error:
            print(f"scan_shift: selftest {name} could not be made: {error}")
            failures += 1
            continue
        netlist = os.path.join(work, f"{ENGINE}.v")
        with open(netlist, "w") as out:
            out.write(text)
        print(f"scan_shift: selftest {name}: {description}, expected to {'pass' if should_pass else 'fail'}",
              flush=True)
        faults = check_level(args, ENGINE, [netlist], work, spares)
        report(f"{ENGINE} ({name})", faults)
        if name == "spare" and faults and not any(SPARE_LIKE in fault for fault in faults):
            print(f"scan_shift: selftest {name} failed without naming {SPARE_LIKE}", flush=True)
            failures += 1
        elif (not faults) == should_pass:
            print(f"scan_shift: selftest {name} as expected", flush=True)
        else:
            print(f"scan_shift: selftest {name} NOT as expected", flush=True)
            failures += 1
    print(f"scan_shift: selftest {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=[ENGINE, TOP])
    parser.add_argument("netlist", help="the level's routed netlist")
    parser.add_argument("--engine", help="the engine's routed netlist, for the top")
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--simulator", default=os.path.join(REPOSITORY, "tools/sim.sh"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--selftest", action="store_true", help="check that mutants of the engine fail")
    parser.add_argument("--spares", help="spare cells of the level, whose flops need not be on a chain")
    parser.add_argument("--engine-spares", help="spare cells of the engine, for the top")
    args = parser.parse_args()

    if args.selftest:
        if args.level != ENGINE:
            parser.error("the selftest runs on the engine")
        return selftest(args)

    netlists = [args.netlist]
    if args.level == TOP:
        if not args.engine:
            parser.error("the top needs --engine")
        netlists.append(args.engine)
    if args.engine_spares and args.level != TOP:
        parser.error("--engine-spares is for the top")
    spares = None
    if args.spares or args.engine_spares:
        try:
            spares = {level: read_spares(path) for level, path in
                      ((args.level, args.spares), (ENGINE, args.engine_spares)) if path}
        except (NetlistError, OSError) as error:
            return report(args.level, [f"spares: {error}"])
    start = time.time()
    faults = check_level(args, args.level, netlists, args.work, spares)
    print(f"scan_shift: {args.level} took {time.time() - start:.0f} s")
    return report(args.level, faults)


if __name__ == "__main__":
    sys.exit(main())
