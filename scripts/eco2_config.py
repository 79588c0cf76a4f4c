#!/usr/bin/env python3
"""Stream-input hold trim of the cluster top."""

import argparse
import gzip
import math
import os
import re
import sys

MODES = ("func", "shift")
EDGES = ("rise", "fall")

# Hold that every trimmed input keeps at FF. The guard covers the wire that the router lays
# anew from the last kept driver, and the changed load on that driver.
HOLD_MARGIN_PS = 3.0
WIRE_GUARD_PS = 2.0

# Sign-off counts a net as rerouted when it is gone, new or wired otherwise. ECO 1's 5,541
# were 1,781 gone, 2,345 new and 1,415 start nets rewired for the 1,336 that it opened, the
# rest being neighbours that the router moved.
ECO1_REWIRED = 1415
ECO1_OPENED = 1336

REMOVABLE = re.compile(r"hold\d+")
FROZEN_BEGIN = "# Frozen items begin"
FROZEN_END = "# Frozen items end"


class TrimError(Exception):
    pass


class Chain:
    """One stream input: its buffers from the port on, and the worst slack behind it by edge."""

    def __init__(self, port):
        self.port = port
        self.cells = []
        self.delays = {}
        self.slacks = {}
        self.ends = {}

    def add_cell(self, index, name, master, fanout, delays):
        if index == len(self.cells):
            self.cells.append((name, master, fanout))
        elif index > len(self.cells) or self.cells[index] != (name, master, fanout):
            raise TrimError(f"{self.port}: the tables give different chains at cell {index}")
        for edge, delay in zip(EDGES, delays):
            self.delays[(name, edge)] = max(delay, self.delays.get((name, edge), delay))

    def add_end(self, edge, pin, slack, mode):
        self.slacks[edge] = min(slack, self.slacks.get(edge, slack))
        key = (mode, pin)
        self.ends[key] = min(slack, self.ends.get(key, slack))


def read_tables(folder, corner):
    """Chains and worst slacks of both modes at one corner, each from its own session's table."""
    chains = {}
    worst = {}
    for mode in MODES:
        path = os.path.join(folder, f"trim_{mode}_{corner}.tsv")
        if not os.path.exists(path):
            raise TrimError(f"{path} is missing; run the timing pass")
        seen = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#"):
                    continue
                words = line.rstrip("\n").split("\t")
                try:
                    if words[0] == "cell":
                        chain = seen.setdefault(words[1], chains.setdefault(words[1], Chain(words[1])))
                        chain.add_cell(int(words[2]), words[3], words[4], int(words[5]),
                                       (float(words[6]), float(words[7])))
                    elif words[0] == "end":
                        chain = seen.setdefault(words[1], chains.setdefault(words[1], Chain(words[1])))
                        chain.add_end(words[2], words[3], float(words[7]), mode)
                    elif words[0] == "worst":
                        worst[mode] = float(words[2])
                    else:
                        raise ValueError(words[0])
                except (IndexError, ValueError) as error:
                    raise TrimError(f"{path}:{number}: unreadable line ({error})")
        if mode not in worst:
            raise TrimError(f"{path} has no worst slack; the session did not end")
        for port, chain in chains.items():
            if port not in seen:
                raise TrimError(f"{path} lacks {port}")
    for port, chain in chains.items():
        if set(chain.slacks) != set(EDGES):
            raise TrimError(f"{port}: no timed path for each edge")
    return chains, worst


def choose(chain, budget):
    """The longest run of removable buffers whose delay fits the budget at both edges. A tie goes
    to the run with more delay, and then to the run nearer the capture register."""
    # The cell on the port's net stays, whatever its name. Removing it reroutes the long wire
    # from the pin, which moved the coupling of the neighbouring inputs' wires by up to 7 ps.
    best = (0, 0.0, -1)
    for first in range(1, len(chain.cells)):
        sums = dict.fromkeys(EDGES, 0.0)
        for last in range(first, len(chain.cells)):
            name, _, fanout = chain.cells[last]
            if not REMOVABLE.fullmatch(name) or fanout != 1:
                break
            for edge in EDGES:
                sums[edge] += chain.delays[(name, edge)]
            if any(sums[edge] > budget[edge] for edge in EDGES):
                break
            key = (last - first + 1, round(max(sums.values()), 4), last)
            if key > best:
                best = key
    count, _, last = best
    return [chain.cells[index][0] for index in range(last - count + 1, last + 1)]


def trim(hold_chains):
    """The removals of every input and its estimated hold after them."""
    plan = {}
    for port, chain in sorted(hold_chains.items()):
        budget = {edge: chain.slacks[edge] - HOLD_MARGIN_PS - WIRE_GUARD_PS for edge in EDGES}
        removed = choose(chain, budget)
        after = min(chain.slacks[edge] - sum(chain.delays[(name, edge)] for name in removed) for edge in EDGES)
        plan[port] = (removed, after)
    return plan


def spare_mix(path):
    """Cells of one spare group as {master: count}, from the spare procedures."""
    with open(path) as handle:
        text = handle.read()
    mix = re.search(r"set spare_mix \{(.*?)\}", text, re.S)
    tie = re.search(r"set spare_tie_master (\S+)", text)
    if not mix or not tie:
        raise TrimError(f"{path}: no spare mix")
    cells = {}
    words = mix.group(1).split()
    for kind, master, count in zip(words[0::3], words[1::3], words[2::3]):
        cells[master] = cells.get(master, 0) + int(count)
    cells[tie.group(1)] = cells.get(tie.group(1), 0) + 2
    return cells


def leakage(libraries, masters):
    """Leakage in W of each master with its inputs low, from the typical Liberty of its flavour."""
    found = {}
    for name in sorted(os.listdir(libraries)):
        if not re.search(r"_(R|L|SL)VT_TT_", name) or not re.search(r"\.lib(\.gz)?$", name):
            continue
        opener = gzip.open if name.endswith(".gz") else open
        with opener(os.path.join(libraries, name), "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"1(\w)W"', text)
        scale = {"m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12}[unit.group(1)] if unit else 1e-12
        for master in masters:
            start = text.find(f"cell ({master})")
            if start < 0 or master in found:
                continue
            end = text.find("\n  cell (", start + 1)
            body = text[start:end if end > 0 else len(text)]
            inputs = re.findall(r"(?<!\w)pin \((\w+)\)\s*\{[^{}]*?direction : input", body)
            values = []
            for value, when in re.findall(r'leakage_power \(\) \{\s*value : ([-\d.e]+);\s*when : "([^"]*)"', body):
                literals = set(re.findall(r"!?\w+", when))
                if all(f"!{pin}" in literals for pin in inputs):
                    values.append(float(value))
            if not values:
                cell = re.search(r"cell_leakage_power : ([-\d.e]+);", body)
                if not cell:
                    raise TrimError(f"{name}: no leakage for {master}")
                values = [float(cell.group(1))]
            # Each state gives its VDD and VSS halves, and the states with the inputs low differ
            # only in the flops' stored value, so take the mean state's sum
            found[master] = sum(values) / max(1, len(values) // 2) * scale
    missing = [master for master in masters if master not in found]
    if missing:
        raise TrimError(f"no typical Liberty in {libraries} holds {missing}")
    return found


def instance_power(path, names):
    """Total power in W of the named instances, from sign-off's per-instance table."""
    wanted = set(names)
    total = 0.0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            raise TrimError(f"{path}: no instance and total_w columns")
        name_column = header.index("instance")
        total_column = header.index("total_w")
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[name_column] in wanted:
                total += float(words[total_column])
                wanted.discard(words[name_column])
    if wanted:
        raise TrimError(f"{path} lacks {len(wanted)} removed cells ({sorted(wanted)[:3]})")
    return total


def estimate(args, plan, hold_chains, setup_chains, worst):
    """Lines of the estimate, and the figures that the configuration's goals take."""
    removed = [name for names, _ in plan.values() for name in names]
    counts = [len(names) for names, _ in plan.values()]
    trimmed = sum(1 for count in counts if count)
    chain_cells = sum(len(chain.cells) for chain in hold_chains.values())
    hold_cells = sum(1 for chain in hold_chains.values() for name, _, _ in chain.cells if REMOVABLE.fullmatch(name))
    before_port = min(hold_chains, key=lambda port: (min(hold_chains[port].slacks.values()), port))
    after_port = min(plan, key=lambda port: (plan[port][1], port))

    # Setup of the input paths at SS, each edge gaining its removed buffers' least delay
    setup_before = {}
    setup_after = {}
    for port, chain in setup_chains.items():
        names = plan[port][0]
        setup_before[port] = min(chain.slacks.values())
        setup_after[port] = min(chain.slacks[edge] + sum(chain.delays[(name, edge)] for name in names)
                                for edge in EDGES)
    setup_port = min(setup_before, key=lambda port: (setup_before[port], port))
    setup_after_port = min(setup_after, key=lambda port: (setup_after[port], port))

    # Each removal run hands its loads to one start net and takes its buffers' output nets
    # with it, and each spare group adds two tie nets
    mix = spare_mix(args.spares)
    spares = args.groups * sum(mix.values())
    added_nets = 2 * args.groups
    rerouted = len(removed) + added_nets + math.ceil(trimmed * ECO1_REWIRED / ECO1_OPENED)

    lines = [
        f"stream_inputs {len(hold_chains)}",
        f"chain_buffers {chain_cells}",
        f"hold_buffers {hold_cells}",
        f"buffers_removed {len(removed)}",
        f"inputs_trimmed {trimmed}",
        f"removed_per_input_min {min(counts)}",
        f"removed_per_input_max {max(counts)}",
        f"hold_before_worst_ps {min(hold_chains[before_port].slacks.values()):.2f} {before_port}",
        f"hold_after_estimate_worst_ps {plan[after_port][1]:.2f} {after_port}",
        f"setup_inputs_before_worst_ps {setup_before[setup_port]:.2f} {setup_port}",
        f"setup_inputs_after_estimate_worst_ps {setup_after[setup_after_port]:.2f} {setup_after_port}",
        f"setup_level_worst_ps {worst['setup']:.2f}",
        f"spare_cells_added {spares}",
        f"repair_cells_expected 0",
        f"nets_opened {trimmed}",
        f"nets_removed {len(removed)}",
        f"nets_added {added_nets}",
        f"nets_rerouted_estimate {rerouted}",
        f"nets_rerouted_basis removed + added + opened x {ECO1_REWIRED} / {ECO1_OPENED} (ECO 1's rewired start nets "
        f"for those it opened)",
    ]

    # Power, where the start layout's sign-off and the typical Liberty are at hand
    if args.power and os.path.exists(args.power):
        saved = instance_power(args.power, removed)
        cells = leakage(args.libraries, list(mix))
        spare_leakage = args.groups * sum(count * cells[master] for master, count in mix.items())
        lines += [
            f"power_removed_mw {saved * 1e3:.4f}",
            f"power_spare_leakage_mw {spare_leakage * 1e3:.6f}",
            f"power_change_mw {(spare_leakage - saved) * 1e3:.4f}",
            f"power_estimate_mw {args.power_mw + (spare_leakage - saved) * 1e3:.4f}",
        ]
    else:
        lines.append(f"power_removed_mw not estimated, {args.power} is missing")
    return lines, {"removed": sorted(removed), "spares": spares, "rerouted": rerouted}


# The spare flops by name, which only they carry
SPARE_FLOPS = "spare_*_flop*"


def frozen_block(start_def, figures, power_mw):
    names = figures["removed"]
    lines = [FROZEN_BEGIN, "# Written by scripts/eco2_config.py from the stream-input timing of the start layout",
             "[frozen]",
             f'start = "{start_def}"',
             'keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]',
             "except = ["]
    for first in range(0, len(names), 8):
        lines.append("  " + ", ".join(f'"{name}"' for name in names[first:first + 8]) + ",")
    lines += [f'  "{SPARE_FLOPS}",',
              "]",
              'reason = "the hold buffers that ECO 2 takes off the stream inputs, chosen on the start layout at FF '
              'in both modes so that each input keeps at least 5 ps of hold (3 ps and 2 ps for its rerouted wire); '
              'and the spare flops, which the clock tree item counts as added sinks although their clock pins are '
              'tied low"',
              ""]
    goals = [
        ("cells_removed", {"min": len(names), "max": len(names)}, "exactly the buffers of the list"),
        ("cells_added", {"max": (11 * figures["spares"] + 9) // 10},
         "the spare cells, and a tenth more, since no repair is expected"),
        ("cells_moved", {"max": 0}, "every start cell is locked"),
        ("cells_resized", {"max": 0}, "no cell is resized"),
        ("nets_rerouted", {"max": 2 * figures["rerouted"]},
         "twice the estimate: the removed buffers' nets, the tie nets, and the opened nets with ECO 1's share of "
         "neighbours"),
        ("power_mw", {"max": power_mw}, "release 1.1's power"),
    ]
    for figure, bounds, why in goals:
        lines += [f"# {why[0].upper()}{why[1:]}", "[[goal]]", f'figure = "{figure}"']
        lines += [f"{bound} = {value}" for bound, value in bounds.items()] + [""]
    lines[-1] = FROZEN_END
    return "\n".join(lines)


def update_config(path, block, check):
    if not os.path.exists(path):
        if check:
            raise TrimError(f"{path} is missing")
        with open(path, "w") as handle:
            handle.write(block + "\n")
        print(f"eco2_config: wrote the frozen items and goals to {path}")
        return
    with open(path) as handle:
        text = handle.read()
    begin = text.find(FROZEN_BEGIN)
    end = text.find(FROZEN_END)
    if begin < 0 or end < begin or text.count(FROZEN_BEGIN) != 1:
        raise TrimError(f"{path} needs one block from '{FROZEN_BEGIN}' to '{FROZEN_END}'")
    updated = text[:begin] + block + text[end + len(FROZEN_END):]
    if updated == text:
        print(f"eco2_config: {path} is up to date")
    elif check:
        raise TrimError(f"{path} differs from the timing pass; run make eco2-config")
    else:
        with open(path, "w") as handle:
            handle.write(updated)
        print(f"eco2_config: wrote the frozen items and goals to {path}")


def compare_signoff(folder, hold_chains, bound):
    """Largest difference in ps between the pass's hold at each stream-input endpoint and sign-off's."""
    worst = (0.0, "")
    compared = 0
    for mode in MODES:
        path = os.path.join(folder, mode, "FF", "sta.tsv")
        if not os.path.exists(path):
            raise TrimError(f"{path} is missing")
        signoff = {}
        with open(path) as handle:
            for line in handle:
                words = line.rstrip("\n").split("\t")
                if words[:3] == ["slack", "min", "hold"] and len(words) >= 7 and words[6] in hold_chains:
                    key = (words[6], words[5])
                    signoff[key] = min(float(words[4]) * 1e3, signoff.get(key, math.inf))
        for port, chain in sorted(hold_chains.items()):
            for (end_mode, pin), slack in sorted(chain.ends.items()):
                if end_mode != mode:
                    continue
                if (port, pin) not in signoff:
                    raise TrimError(f"{path} has no hold row from {port} to {pin}")
                difference = slack - signoff[(port, pin)]
                compared += 1
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f"{mode} {port} {pin}: {slack:.3f} ps against {signoff[(port, pin)]:.3f} ps")
    print(f"eco2_config: {compared} stream-input hold ends against sign-off, worst difference "
          f"{worst[0]:+.3f} ps ({worst[1]})")
    if abs(worst[0]) > bound:
        raise TrimError(f"the pass and sign-off differ by more than {bound} ps")


def net_wires(path):
    """Each net of a DEF with its routing statements, in a form that compares equal for equal wires."""
    nets = {}
    inside = False
    name = None
    routing = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            words = line.strip()
            if words.startswith("- "):
                name = words.split()[1]
                routing = []
            elif "ROUTED" in words or words.startswith("NEW"):
                routing.append(words)
            if words.endswith(";"):
                nets[name] = tuple(sorted(routing))
    if not nets:
        raise TrimError(f"{path} has no nets")
    return nets


def count_rerouted(start_def, final_def, estimate):
    """Nets gone, new and wired otherwise between two DEFs, as sign-off counts them."""
    start = net_wires(start_def)
    final = net_wires(final_def)
    gone = len(set(start) - set(final))
    new = len(set(final) - set(start))
    rewired = sum(1 for name in set(start) & set(final) if start[name] != final[name])
    print(f"layout nets rerouted {gone + new + rewired}: {gone} gone, {new} new, {rewired} wired otherwise "
          f"(estimate {estimate})")


def report_layout(folder, plan, hold_chains, setup_chains, hold_worst, setup_worst, margins):
    """Timing of the finished layout against the start and the estimate; fails below the margins."""
    after_hold, after_hold_worst = read_tables(folder, "fast")
    after_setup, after_setup_worst = read_tables(folder, "slow")
    listed = {name for names, _ in plan.values() for name in names}
    left = sorted(name for chain in after_hold.values() for name, _, _ in chain.cells if name in listed)
    if left:
        raise TrimError(f"the layout keeps {len(left)} listed buffers ({left[:3]})")

    def count(chains, pattern=None):
        return sum(1 for chain in chains.values() for name, _, _ in chain.cells
                   if pattern is None or pattern.fullmatch(name))

    def worst(chains):
        port = min(chains, key=lambda port: (min(chains[port].slacks.values()), port))
        return f"{min(chains[port].slacks.values()):.2f} ({port})"

    error = min((after_hold[port].slacks[edge] - (hold_chains[port].slacks[edge] - sum(
        hold_chains[port].delays[(name, edge)] for name in plan[port][0])), port, edge)
        for port in plan for edge in EDGES)
    rows = [
        ("Buffers on the stream inputs", count(hold_chains), count(after_hold)),
        ("Hold buffers on the stream inputs", count(hold_chains, REMOVABLE), count(after_hold, REMOVABLE)),
        ("Stream-input hold at FF, ps", worst(hold_chains), worst(after_hold)),
        ("Stream-input setup at SS, ps", worst(setup_chains), worst(after_setup)),
    ]
    for mode in MODES:
        rows.append((f"Worst hold at FF, {mode}, ps", f"{hold_worst[mode]:.2f}", f"{after_hold_worst[mode]:.2f}"))
        rows.append((f"Worst setup at SS, {mode}, ps", f"{setup_worst[mode]:.2f}", f"{after_setup_worst[mode]:.2f}"))
    for label, before, after in rows:
        print(f"layout {label:36s} {before!s:>28s} {after!s:>28s}")
    print(f"layout worst hold below the estimate: {-error[0]:.2f} ps ({error[1]}, {error[2]})")

    hold_margin, setup_margin = margins
    missed = [f"hold {mode} {after_hold_worst[mode]:.2f} ps" for mode in MODES if after_hold_worst[mode] < hold_margin]
    missed += [f"setup {mode} {after_setup_worst[mode]:.2f} ps" for mode in MODES
               if after_setup_worst[mode] < setup_margin]
    if missed:
        raise TrimError(f"the layout misses the margins: {', '.join(missed)}")
    print(f"eco2_config: the layout keeps hold of {hold_margin} ps and setup of {setup_margin} ps in both modes")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="folder of the timing pass's tables")
    parser.add_argument("--removals", required=True, help="list of the buffers to remove, written")
    parser.add_argument("--inputs", required=True, help="table of each input's removals and timing, written")
    parser.add_argument("--estimate", required=True, help="estimate of the layout, written")
    parser.add_argument("--spares", required=True, help="spare procedures, for the group's mix")
    parser.add_argument("--groups", type=int, required=True, help="spare groups of the level")
    parser.add_argument("--power", help="sign-off's per-instance power of the start layout")
    parser.add_argument("--libraries", help="folder of the cells' Liberty")
    parser.add_argument("--config", help="sign-off configuration whose frozen items and goals follow the pass")
    parser.add_argument("--start-def", help="the start layout, for the configuration")
    parser.add_argument("--power-mw", type=float, default=656.5511139663703, help="power bound of the goals")
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs from the pass")
    parser.add_argument("--signoff", help="sign-off's timing folder of the start layout, to compare hold with")
    parser.add_argument("--bound", type=float, default=0.5, help="largest difference from sign-off, ps")
    parser.add_argument("--layout", help="timing pass's tables of the finished layout, to report and check")
    parser.add_argument("--nets", nargs=2, metavar=("START_DEF", "FINAL_DEF"),
                        help="count the nets rerouted between the start and the finished layout")
    parser.add_argument("--margins", type=float, nargs=2, default=[3.0, 21.3], metavar=("HOLD", "SETUP"),
                        help="least hold at FF and setup at SS of the finished layout, ps")
    args = parser.parse_args()

    try:
        hold_chains, hold_worst = read_tables(args.tables, "fast")
        setup_chains, setup_worst = read_tables(args.tables, "slow")
        if sorted(hold_chains) != sorted(setup_chains):
            raise TrimError("the corners' tables hold different inputs")
        print(f"eco2_config: {len(hold_chains)} stream inputs, worst hold {min(hold_worst.values()):.2f} ps "
              f"and setup {min(setup_worst.values()):.2f} ps in the start layout", flush=True)
        if args.signoff:
            compare_signoff(args.signoff, hold_chains, args.bound)

        plan = trim(hold_chains)
        lines, figures = estimate(args, plan, hold_chains, setup_chains, {"setup": min(setup_worst.values())})
        with open(args.removals, "w") as handle:
            for port, (names, _) in sorted(plan.items()):
                chain = hold_chains[port]
                masters = {name: master for name, master, _ in chain.cells}
                for name in names:
                    delay = max(chain.delays[(name, edge)] for edge in EDGES)
                    handle.write(f"{name} {masters[name]} {port} {delay:.2f}\n")
        with open(args.inputs, "w") as handle:
            handle.write("port\tbuffers\tremoved\thold_ps\thold_after_ps\tsetup_ps\tsetup_after_ps\n")
            for port, (names, after) in sorted(plan.items()):
                chain = setup_chains[port]
                setup = min(chain.slacks.values())
                setup_after = min(chain.slacks[edge] + sum(chain.delays[(name, edge)] for name in names)
                                  for edge in EDGES)
                handle.write(f"{port}\t{len(chain.cells)}\t{len(names)}\t{min(hold_chains[port].slacks.values()):.2f}"
                             f"\t{after:.2f}\t{setup:.2f}\t{setup_after:.2f}\n")
        with open(args.estimate, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        for line in lines:
            print(f"estimate {line}")
        print(f"eco2_config: {len(figures['removed'])} buffers listed in {args.removals}")

        if args.layout:
            report_layout(args.layout, plan, hold_chains, setup_chains, hold_worst, setup_worst, args.margins)
        if args.nets:
            count_rerouted(*args.nets, figures["rerouted"])

        if args.config:
            if not args.start_def:
                raise TrimError("--config needs --start-def")
            update_config(args.config, frozen_block(args.start_def, figures, args.power_mw), args.check)
    except (OSError, TrimError) as error:
        print(f"eco2_config: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
