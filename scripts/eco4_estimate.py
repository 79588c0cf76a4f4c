#!/usr/bin/env python3
"""Downsizing pass of engine ECO 4: choose the swaps and estimate their slack and power."""

import argparse
import collections
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

SETUP_FLOOR_PS = 40.0
HOLD_FLOOR_PS = 5.0
RUNS = [("func", "slow", "long"), ("shift", "slow", "long"), ("func", "fast", "short"), ("shift", "fast", "short"),
        ("func", "typ", "long"), ("power", "typ", "long")]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_table(path, columns):
    rows = []
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                sys.exit(f"estimate: unreadable line in {path}: {line.rstrip()}")
            rows.append(fields)
    return rows


class Spef:
    """The start parasitics, held as header, name map and one section per net."""

    def __init__(self, path):
        self.header = []
        self.name_map = []
        self.index_of = {}
        self.sections = collections.OrderedDict()
        self.ports = []
        current = None
        part = "header"
        with open(path) as spef:
            for line in spef:
                if part == "header":
                    if line.startswith("*NAME_MAP"):
                        part = "names"
                        continue
                    self.header.append(line)
                    continue
                if part == "names":
                    if line.startswith("*PORTS") or line.startswith("*D_NET"):
                        part = "body"
                    elif line.strip():
                        index, name = line.split(None, 1)
                        self.name_map.append(line)
                        self.index_of[unescape(name.strip())] = index
                        continue
                    else:
                        self.name_map.append(line)
                        continue
                if line.startswith("*D_NET"):
                    current = line.split()[1]
                    self.sections[current] = [line]
                    continue
                if current is None:
                    self.ports.append(line)
                    continue
                self.sections[current].append(line)
                if line.startswith("*END"):
                    current = None
        print(f"estimate: read {len(self.sections)} nets from {path}")

    def couplings(self, index):
        """Other nets' indices that a net's coupling capacitors reach."""
        others = set()
        in_cap = False
        for line in self.sections[index]:
            if line.startswith("*CAP"):
                in_cap = True
                continue
            if line.startswith("*RES") or line.startswith("*END"):
                in_cap = False
                continue
            if in_cap:
                fields = line.split()
                if len(fields) == 4:
                    for node in fields[1:3]:
                        owner = node.split(":")[0]
                        if owner != index and owner in self.sections:
                            others.add(owner)
        return others

    def write(self, path, replaced):
        with open(path, "w") as out:
            out.writelines(self.header)
            out.write("*NAME_MAP\n")
            out.writelines(self.name_map)
            out.writelines(self.ports)
            for index, lines in self.sections.items():
                out.writelines(replaced.get(index, lines))


def retotal(lines):
    total = 0.0
    in_cap = False
    for line in lines[1:]:
        if line.startswith("*CAP"):
            in_cap = True
            continue
        if line.startswith("*RES") or line.startswith("*END"):
            in_cap = False
            continue
        if in_cap and line.strip():
            total += float(line.split()[-1])
    head = lines[0].split()
    return [f"{head[0]} {head[1]} {total:.6g}\n"] + lines[1:]


def long_section(lines, index, branches, args):
    """Hang each swapped pin off its start node through a pessimistic access wire."""
    body = "".join(lines[1:])
    extra_caps = []
    extra_res = []
    for number, (pin_node, change) in enumerate(branches):
        length = change * args.detour + args.stub
        inner = f"{index}:{900000 + number}"
        parts = re.split(r"(\*CONN\n.*?\*CAP\n)", body, maxsplit=1, flags=re.S)
        if len(parts) != 3:
            sys.exit(f"estimate: net {index} has no *CONN or *CAP section")
        rest = re.sub(rf"(?<=\s){re.escape(pin_node)}(?=\s)", inner, parts[2])
        body = parts[0] + parts[1] + rest
        extra_caps.append(f"{inner} {args.capacitance * length:.6g}")
        extra_res.append(f"{inner} {pin_node} {args.resistance * length + 2 * args.via:.6g}")
    out = []
    section = None
    cap_count = 0
    res_count = 0
    for line in body.splitlines(keepends=True):
        if line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES"):
            for number, cap in enumerate(extra_caps, cap_count + 1):
                out.append(f"{number} {cap}\n")
            section = "res"
        elif line.startswith("*END"):
            for number, res in enumerate(extra_res, res_count + 1):
                out.append(f"{number} {res}\n")
            section = None
        elif section == "cap" and line.strip():
            cap_count = max(cap_count, int(line.split()[0]))
        elif section == "res" and line.strip():
            res_count = max(res_count, int(line.split()[0]))
        out.append(line)
    return retotal([lines[0]] + out)


def drop_couplings(lines, index, dropped, everything):
    """Take out coupling capacitors to the given nets, or all of them."""
    out = [lines[0]]
    in_cap = False
    for line in lines[1:]:
        if line.startswith("*CAP"):
            in_cap = True
        elif line.startswith("*RES") or line.startswith("*END"):
            in_cap = False
        elif in_cap:
            fields = line.split()
            if len(fields) == 4:
                owners = {node.split(":")[0] for node in fields[1:3]} - {index}
                if everything or owners & dropped:
                    continue
        out.append(line)
    return retotal(out)


def run_pass(args, mode, corner, wires, round_dir, swaps, nets, spef):
    tag = f"{mode}_{corner}"
    env = dict(os.environ, ESTIMATE_PASS="check", SIGNOFF_MODE=mode, CORNER=corner, ESTIMATE_DIR=round_dir,
               ESTIMATE_SWAPS=swaps, ESTIMATE_NETS=nets, ESTIMATE_SPEF=spef, ECO_START=args.start_db,
               ECO_SPEF=args.start_spef)
    command = args.sta
    if mode == "power":
        env.update(ESTIMATE_PASS="power", SIGNOFF_MODE="func", ESTIMATE_ACTIVITY=args.activity,
                   ECO_START=args.power_db, ESTIMATE_PORTS=args.ports)
        command = args.power_sta
    log = os.path.join(round_dir, f"check_{tag}.log")
    with open(log, "w") as out:
        status = subprocess.run(shlex.split(command) + [args.script], env=env, stdout=out, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        sys.exit(f"estimate: the {tag} pass failed, see {log}")
    figures = {}
    with open(log) as text:
        for line in text:
            if line.startswith("figure "):
                _, name, value = line.split()
                figures[name] = float(value)
    if mode == "power":
        if "power_saving_mw" not in figures:
            sys.exit(f"estimate: the power pass gave no saving, see {log}")
        return tag, figures, {}, []
    slacks = {}
    for net, kind, driver, slack in read_table(os.path.join(round_dir, f"slack_{tag}.tsv"), 4):
        slacks[net] = (kind, driver, None if slack == "unconstrained" else float(slack))
    violators = read_table(os.path.join(round_dir, f"violators_{tag}.tsv"), 3)
    print(f"estimate: {tag} on {wires} wires, {len(violators)} limit violators")
    return tag, figures, slacks, violators


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sta", required=True, help="command that runs a timing script, the script's path appended")
    parser.add_argument("--script", default="flow/ldpc_engine/eco4_estimate.tcl")
    parser.add_argument("--start-db", required=True)
    parser.add_argument("--start-spef", required=True)
    parser.add_argument("--activity", required=True, help="the workload activity of the start's sign-off")
    parser.add_argument("--power-sta", required=True, help="command that runs the power pass, the script appended")
    parser.add_argument("--power-db", required=True, help="the start layout as the power pass reads it")
    parser.add_argument("--ports", required=True, help="the port loads of the start's sign-off power")
    parser.add_argument("--work", required=True, help="folder of the candidates pass and of each round")
    parser.add_argument("--out", required=True, help="list of swaps to write")
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--resistance", type=float, default=46.2311, help="ohm per um, M2")
    parser.add_argument("--capacitance", type=float, default=1.84542e-4, help="pF per um, M2")
    parser.add_argument("--via", type=float, default=17.2, help="ohm per via, V1")
    parser.add_argument("--detour", type=float, default=1.5)
    parser.add_argument("--stub", type=float, default=2.0, help="um of access wire added to every swapped pin")
    args = parser.parse_args()

    # Candidates, their smaller sizes in order, and each pin's access change
    candidates = collections.OrderedDict()
    for name, master, smaller, _, slack, nets in read_table(os.path.join(args.work, "candidates.tsv"), 6):
        candidates[name] = {"master": master, "options": smaller.split(","), "choice": 0, "nets": nets.split(","),
                            "slack": float(slack)}
    access = collections.defaultdict(list)
    for name, master, pin, net, change in read_table(os.path.join(args.work, "access.tsv"), 5):
        access[(name, master)].append((pin, net, float(change)))
    print(f"estimate: {len(candidates)} candidates")

    spef = Spef(args.start_spef)
    net_index = {}
    for name, index in spef.index_of.items():
        if index in spef.sections:
            net_index[name] = index
    name_of = {index: name for name, index in net_index.items()}

    history = []
    for round_number in range(1, args.rounds + 1):
        round_dir = os.path.join(args.work, f"round{round_number}")
        os.makedirs(round_dir, exist_ok=True)
        swapped = {name: cell for name, cell in candidates.items() if cell["choice"] is not None}
        rerouted = collections.defaultdict(set)
        for name, cell in swapped.items():
            for net in cell["nets"]:
                rerouted[net].add(name)
        beside = set()
        for net in rerouted:
            beside |= {name_of[other] for other in spef.couplings(net_index[net])}
        beside -= set(rerouted)
        print(f"estimate: round {round_number}: {len(swapped)} swaps, {len(rerouted)} nets rerouted, "
              f"{len(beside)} beside them")

        swaps_path = os.path.join(round_dir, "swaps.tsv")
        with open(swaps_path, "w") as out:
            out.write("# instance\tnew_master\n")
            for name, cell in swapped.items():
                out.write(f"{name}\t{cell['options'][cell['choice']]}\n")
        nets_path = os.path.join(round_dir, "nets.tsv")
        with open(nets_path, "w") as out:
            out.write("# net\tkind\n")
            for net in sorted(rerouted):
                out.write(f"{net}\trerouted\n")
            for net in sorted(beside):
                out.write(f"{net}\tbeside\n")

        # Longest access for setup and power, and for hold no coupling on or to the rerouted nets
        long_sections = {}
        for net, names in rerouted.items():
            index = net_index[net]
            branches = []
            for name in names:
                cell = candidates[name]
                for pin, pin_net, change in access[(name, cell["options"][cell["choice"]])]:
                    if pin_net == net:
                        branches.append((f"{spef.index_of[name]}:{pin}", change))
            long_sections[index] = long_section(spef.sections[index], index, branches, args)
        short_sections = {}
        rerouted_index = {net_index[net] for net in rerouted}
        for net in rerouted:
            index = net_index[net]
            short_sections[index] = drop_couplings(spef.sections[index], index, rerouted_index, True)
        for net in beside:
            index = net_index[net]
            short_sections[index] = drop_couplings(spef.sections[index], index, rerouted_index, False)
        long_path = os.path.join(round_dir, "long.spef")
        short_path = os.path.join(round_dir, "short.spef")
        spef.write(long_path, long_sections)
        spef.write(short_path, short_sections)
        print(f"estimate: wrote {long_path} and {short_path}")

        with concurrent.futures.ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
            futures = [pool.submit(run_pass, args, mode, corner, wires, round_dir, swaps_path, nets_path,
                                   long_path if wires == "long" else short_path) for mode, corner, wires in RUNS]
            results = {}
            for future in futures:
                tag, figures, slacks, violators = future.result()
                results[tag] = (figures, slacks, violators)

        # Shrink less, or drop, the cells behind each miss
        bump = set()
        drop = set()
        misses = collections.Counter()
        for tag, (figures, slacks, violators) in results.items():
            for net, (kind, driver, slack) in slacks.items():
                if slack is None:
                    continue
                if tag == "func_slow" and kind == "rerouted" and slack < SETUP_FLOOR_PS:
                    # A smaller driver slows every path through its net, while a smaller sink
                    # only lightens it, so the driver gives way first
                    driver_cell = driver.split("/")[0]
                    bump |= {driver_cell} if driver_cell in rerouted[net] else rerouted[net]
                    misses["setup"] += 1
                if tag.endswith("_fast") and slack < HOLD_FLOOR_PS:
                    misses["hold"] += 1
                    if kind == "rerouted":
                        drop |= rerouted[net]
                    else:
                        for index in spef.couplings(net_index[net]) & rerouted_index:
                            drop |= rerouted[name_of[index]]
            for pin, net, slack in violators:
                misses["limit"] += 1
                if net in rerouted:
                    driver = slacks.get(net, ("", "", None))[1].split("/")[0]
                    bump |= {driver} if driver in rerouted[net] else rerouted[net]
                else:
                    print(f"estimate: {tag}: limit miss at {pin} on {net}, which no swap touches")
        power = results["power_typ"][0]
        history.append((round_number, len(swapped), len(rerouted), len(beside), dict(misses),
                        power.get("power_saving_mw", 0.0)))
        print(f"estimate: round {round_number}: misses {dict(misses)}, saving "
              f"{power.get('power_saving_mw', 0.0):.4f} mW")
        if not bump and not drop:
            if misses:
                sys.exit(f"estimate: round {round_number} has misses that no swap explains")
            break
        for name in drop:
            candidates[name]["choice"] = None
        for name in bump - drop:
            cell = candidates[name]
            cell["choice"] += 1
            if cell["choice"] >= len(cell["options"]):
                cell["choice"] = None
        print(f"estimate: round {round_number}: {len(bump - drop)} cells shrunk less, {len(drop)} dropped")
    else:
        sys.exit(f"estimate: misses remain after {args.rounds} rounds")

    # Saving of the final list on the start wires, beside the one with the longest access
    final_dir = os.path.join(args.work, "final")
    os.makedirs(final_dir, exist_ok=True)
    _, figures, _, _ = run_pass(args, "power", "typ", "start", final_dir, swaps_path, nets_path, "")
    print(f"estimate: saving {power.get('power_saving_mw', 0.0):.4f} mW with the longest access, "
          f"{figures['power_saving_mw']:.4f} mW on the start wires, of {figures['power_before_mw']:.4f} mW")

    # The list that the layout stage takes
    with open(args.out, "w") as out:
        out.write("# ECO 4 swaps, written by scripts/eco4_estimate.py\n")
        out.write("# instance\tmaster\tnew_master\n")
        for name, cell in candidates.items():
            if cell["choice"] is not None:
                out.write(f"{name}\t{cell['master']}\t{cell['options'][cell['choice']]}\n")
    with open(os.path.join(args.work, "rounds.tsv"), "w") as out:
        out.write("# round\tswaps\tnets_rerouted\tnets_beside\tmisses\tsaving_mw\n")
        for row in history:
            out.write("\t".join(str(item) for item in row) + "\n")
    print(f"estimate: wrote {args.out}, last round {round_number}")


if __name__ == "__main__":
    main()
