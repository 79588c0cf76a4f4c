#!/usr/bin/env python3
"""Timing views against the routed layout's own timing."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("ldpc_engine", "hosur_ldpc")
CORNERS = ("slow", "typ", "fast")
MEMORY_LIB = "lib/NLDM/fakeram7_256x256.lib"
TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.02
KINDS = ("setup", "hold", "late", "early", "insertion_min", "insertion_max")
LOWEST_IS_WORST = ("early", "insertion_min")
FIGURE = re.compile(r"^check_views figure (\w+) (\S+) (\S+) (rise|fall) (-?[0-9.]+)$")
LOAD = re.compile(r"^check_views load (\S+) (-?[0-9.]+)$")
EXCEPTED = re.compile(r"^check_views excepted (\w+) (\S+) (\S+) (rise|fall)$")
UNITS = "check_views units 1 1"


# Liberty reading
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty(path):
    """Nested groups as dicts: name, args, attrs (last value wins), groups."""
    tokens = liberty_tokens(Path(path).read_text())
    root = {"name": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[index + 2]
            stack[-1]["attrs"][name] = value.strip('"')
            index += 3
            continue
        if following != "(":
            raise ValueError(f"{path}: unexpected token {name!r}")
        close = tokens.index(")", index)
        args = [item.strip('"') for item in tokens[index + 2:close] if item != ","]
        index = close + 1
        if index < len(tokens) and tokens[index] == "{":
            group = {"name": name, "args": args, "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1]["attrs"].setdefault(name, []).append(args)
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def numbers(text):
    return [float(item) for item in text.replace('"', "").split(",") if item.strip()]


def table(group, templates):
    """Axes and values of a lookup table, as {variable: axis} and rows."""
    template = templates.get(group["args"][0] if group["args"] else "scalar", {})
    axes = []
    for position in (1, 2):
        variable = template.get(f"variable_{position}")
        points = group["attrs"].get(f"index_{position}") or template.get(f"index_{position}")
        if variable:
            axes.append((variable, numbers(",".join(points[0])) if points else []))
    rows = [numbers(row) for row in group["attrs"]["values"][0]]
    return axes, rows


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    for index in range(len(points) - 1):
        if x <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            share = (x - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])
    raise ValueError("empty axis")


def look_up(group, templates, at):
    """Value of a table at the given point, {variable: value}; missing variables are 0."""
    axes, rows = table(group, templates)
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        variable, points = axes[0]
        return interpolate(points, rows[0] if len(rows) == 1 else [row[0] for row in rows], at.get(variable, 0.0))
    (first, first_points), (second, second_points) = axes
    line = [interpolate(second_points, row, at.get(second, 0.0)) for row in rows]
    return interpolate(first_points, line, at.get(first, 0.0))


def view_figures(path, loads):
    """Figures of one view, per port: {(kind, port, clock, edge): ps}."""
    library = parse_liberty(path)["groups"][0]
    if library["attrs"].get("time_unit") != "1ps":
        raise ValueError(f"{path}: time unit {library['attrs'].get('time_unit')}, not 1ps")
    if library["attrs"].get("capacitive_load_unit") != [["1", "fF"]]:
        raise ValueError(f"{path}: capacitive load unit is not 1 fF")
    templates = {}
    for group in library["groups"]:
        if group["name"] == "lu_table_template":
            entry = dict(group["attrs"])
            templates[group["args"][0]] = entry
    cells = [group for group in library["groups"] if group["name"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    pins = []
    for group in cells[0]["groups"]:
        if group["name"] == "pin":
            pins.append(group)
        elif group["name"] == "bus":
            pins.extend(item for item in group["groups"] if item["name"] == "pin")
    figures = {}
    skipped = set()
    for pin in pins:
        port = pin["args"][0]
        for arc in (item for item in pin["groups"] if item["name"] == "timing"):
            kind_name = arc["attrs"].get("timing_type", "combinational")
            clock = arc["attrs"].get("related_pin", port)
            tables = {item["name"]: item for item in arc["groups"]}
            if kind_name in ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling",
                             "hold_rising", "hold_falling", "removal_rising", "removal_falling"):
                kind = "setup" if kind_name.startswith(("setup", "recovery")) else "hold"
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in tables:
                        figures[(kind, port, clock, edge)] = look_up(tables[f"{edge}_constraint"], templates, {})
            elif kind_name in ("rising_edge", "falling_edge"):
                kind = "early" if "sdf_cond" in arc["attrs"] else "late"
                capacitance = float(pin["attrs"]["capacitance"]) + loads.get(port, 0.0)
                at = {"total_output_net_capacitance": capacitance}
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" in tables:
                        figures[(kind, port, clock, edge)] = look_up(tables[f"cell_{edge}"], templates, at)
            elif kind_name in ("min_clock_tree_path", "max_clock_tree_path"):
                kind = "insertion_min" if kind_name.startswith("min") else "insertion_max"
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" in tables:
                        figures[(kind, port, port, edge)] = look_up(tables[f"cell_{edge}"], templates, {})
            else:
                skipped.add(kind_name)
    return figures, skipped


# Layout timing
def reference_sdc(level, work):
    """The level's constraints without the driving cells, as its views were written from."""
    source = ROOT / "constraints" / f"{level}.sdc"
    lines = [line for line in source.read_text().splitlines() if not re.match(r"\s*set_driving_cell\b", line)]
    target = work / f"{level}_view.sdc"
    target.write_text(f"# Written by scripts/check_views.py from constraints/{level}.sdc without set_driving_cell\n"
                      + "\n".join(lines) + "\n")
    return target


def layout_figures(level, corner, build, work, args):
    """Run one timing session and return its figures, loads and excepted ports."""
    routed = build / level / "route" / level
    if "FLOW_HOME" not in os.environ:
        raise RuntimeError("FLOW_HOME is not set, so the platform's libraries are not found")
    macros = [Path(os.environ["FLOW_HOME"]) / "platforms/asap7" / MEMORY_LIB]
    if level != "ldpc_engine":
        macros = [build / "ldpc_engine" / "abstract" / f"ldpc_engine_{corner}.lib"]
    inputs = [routed.with_suffix(".v"), routed.with_suffix(".spef")] + macros
    missing = [str(path) for path in inputs if not path.exists()]
    if missing:
        raise RuntimeError(f"missing {', '.join(missing)}")
    environment = dict(os.environ, VIEW_LEVEL=level, VIEW_CORNER=corner, VIEW_NETLIST=str(routed.with_suffix(".v")),
                       VIEW_SPEF=str(routed.with_suffix(".spef")), VIEW_SDC=str(reference_sdc(level, work)),
                       VIEW_MACRO_LIBS=" ".join(str(path) for path in macros), THREADS=str(args.threads))
    log = work / f"{level}_{corner}.log"
    print(f"check_views: timing {level} at {corner}, log {log}", flush=True)
    with open(log, "w") as output:
        try:
            run = subprocess.run([args.sta, "-no_splash", "-exit", str(ROOT / "scripts" / "check_views.tcl")],
                                 stdout=output, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"timing session timed out after {args.timeout} s, see {log}")
    text = log.read_text().splitlines()
    if run.returncode != 0 or "check_views: done" not in text:
        tail = "\n".join(text[-5:])
        raise RuntimeError(f"timing session failed (exit {run.returncode}), see {log}:\n{tail}")
    if UNITS not in text:
        raise RuntimeError(f"the session's units are not ps and fF, see {log}")
    figures, loads, excepted = {}, {}, set()
    for line in text:
        if not line.startswith("check_views ") or line.startswith("check_views: ") or line == UNITS:
            continue
        if match := FIGURE.match(line):
            kind, port, clock, edge, value = match.groups()
            figures[(kind, port, clock, edge)] = float(value)
        elif match := LOAD.match(line):
            loads[match.group(1)] = float(match.group(2))
        elif match := EXCEPTED.match(line):
            excepted.add(match.groups())
        else:
            raise RuntimeError(f"unparsed line in {log}: {line!r}")
    if not figures:
        raise RuntimeError(f"no figures in {log}")
    return figures, loads, excepted


# Comparison
def group_name(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def worst(figures, kind):
    """Worst figure of each (kind, group, clock) over its ports and both edges."""
    result = {}
    for (entry_kind, port, clock, edge), value in figures.items():
        if entry_kind != kind:
            continue
        key = (group_name(port), clock)
        ports, best = result.get(key, (set(), None))
        ports.add(port)
        if best is None or (value < best if kind in LOWEST_IS_WORST else value > best):
            best = value
        result[key] = (ports, best)
    return result


def compare(view, layout, excepted):
    """Rows of (kind, group, clock, view, layout, difference, status)."""
    rows = []
    excepted_ports = {(kind, port, clock) for kind, port, clock, _ in excepted}
    held = {key: value for key, value in view.items() if key[:3] not in excepted_ports}
    for kind in KINDS:
        from_view = worst(held, kind)
        from_layout = worst(layout, kind)
        for key in sorted(set(from_view) | set(from_layout)):
            group, clock = key
            view_ports, view_value = from_view.get(key, (set(), None))
            layout_ports, layout_value = from_layout.get(key, (set(), None))
            if view_value is None or layout_value is None:
                side = "the view" if view_value is None else "the layout"
                rows.append((kind, group, clock, view_value, layout_value, None, f"FAIL: no figure in {side}"))
                continue
            if view_ports != layout_ports:
                only = sorted(view_ports ^ layout_ports)
                rows.append((kind, group, clock, view_value, layout_value, None,
                             f"FAIL: {len(only)} ports timed on one side only, such as {only[0]}"))
                continue
            difference = view_value - layout_value
            allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(layout_value))
            status = "pass" if abs(difference) <= allowed else f"FAIL: beyond {allowed:.1f} ps"
            rows.append((kind, group, clock, view_value, layout_value, difference, status))
        for group, clock in sorted({(group_name(port), clock) for entry_kind, port, clock in excepted_ports
                                    if entry_kind == kind} - set(from_layout)):
            ports = [key for key in view if key[0] == kind and group_name(key[1]) == group and key[2] == clock]
            value = worst({key: view[key] for key in ports}, kind).get((group, clock), (set(), None))[1]
            rows.append((kind, group, clock, value, None, None, "not compared: maximum delay exception"))
    return rows


def number(value):
    return "" if value is None else f"{value + 0.0:.1f}".replace("-0.0", "0.0")


def report(level, corner, view_path, rows, skipped):
    print(f"check_views: {level} {corner} view {view_path}")
    print(f"check_views:   {'kind':<14} {'group':<22} {'clock':<9} {'view':>9} {'layout':>9} {'diff':>7}  status")
    for kind, group, clock, view_value, layout_value, difference, status in rows:
        print(f"check_views:   {kind:<14} {group:<22} {clock:<9} {number(view_value):>9} {number(layout_value):>9} "
              f"{number(difference):>7}  {status}")
    if skipped:
        print(f"check_views:   not compared: {', '.join(sorted(skipped))} arcs")
    return sum(status.startswith("FAIL") for *_, status in rows)


def tables(path):
    """The figures of a run as one reStructuredText table per level and corner."""
    heads = ("Figure", "Group", "Clock", "View (ps)", "Layout (ps)", "Difference (ps)", "Result")
    for result in json.loads(Path(path).read_text()):
        rows = [(row["kind"].replace("_", " "), f"``{row['group']}``", row["clock"], number(row["view_ps"]),
                 number(row["layout_ps"]), number(row["difference_ps"]), row["status"].split(":")[0])
                for row in result["rows"]]
        widths = [max(len(head), *(len(row[index]) for row in rows)) for index, head in enumerate(heads)]
        rule = "  ".join("=" * width for width in widths)
        print(f"{result['level']}, {result['corner']} corner\n")
        print(rule)
        print("  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
        print(rule)
        for row in rows:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        print(rule + "\n")


def check_view(level, view_corner, layout_corner, build, work, args, cache):
    """Compare one view with one corner's layout timing; returns (rows, skipped)."""
    if (level, layout_corner) not in cache:
        cache[(level, layout_corner)] = layout_figures(level, layout_corner, build, work, args)
    layout, loads, excepted = cache[(level, layout_corner)]
    view_path = build / level / "abstract" / f"{level}_{view_corner}.lib"
    if not view_path.exists():
        raise RuntimeError(f"{view_path} is missing")
    view, skipped = view_figures(view_path, loads)
    return view_path, compare(view, layout, excepted), skipped


def selftest(build, work, args):
    """A fast view against slow timing, and a slow view short of one port's arcs, must each fail."""
    cache = {}
    level = "ldpc_engine"
    wrong = 0
    view_path, rows, skipped = check_view(level, "fast", "slow", build, work, args, cache)
    caught = report(level, "fast view, slow layout", view_path, rows, skipped)
    print(f"check_views: selftest fast view against slow timing: {caught} figures fail")
    wrong += caught == 0

    layout, loads, excepted = cache[(level, "slow")]
    view, skipped = view_figures(build / level / "abstract" / f"{level}_slow.lib", loads)
    dropped = sorted({port for kind, port, _, _ in view if kind == "setup"})[0]
    view = {key: value for key, value in view.items() if not (key[0] == "setup" and key[1] == dropped)}
    caught = sum(status.startswith("FAIL") for *_, status in compare(view, layout, excepted))
    print(f"check_views: selftest slow view without the setup arcs of {dropped}: {caught} figures fail")
    wrong += caught == 0

    print("check_views: selftest PASS, both bad views were caught" if not wrong else "check_views: selftest FAIL")
    return 1 if wrong else 0


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", help="folder for the sessions' logs (default BUILD/check_views)")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--figures", help="write the compared figures to this JSON file")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--tables", help="print the figures of this JSON file as tables, and run nothing")
    args = parser.parse_args()
    if args.tables:
        tables(args.tables)
        return 0
    build = Path(args.build)
    work = Path(args.work) if args.work else build / "check_views"
    work.mkdir(parents=True, exist_ok=True)
    if args.selftest:
        try:
            return selftest(build, work, args)
        except (RuntimeError, ValueError, KeyError) as error:
            print(f"check_views: selftest FAIL, {error}")
            return 1

    failed = 0
    results = []
    cache = {}
    for level in args.levels:
        for corner in args.corners:
            try:
                view_path, rows, skipped = check_view(level, corner, corner, build, work, args, cache)
            except (RuntimeError, ValueError, KeyError) as error:
                print(f"check_views: FAIL {level} {corner}: {error}")
                failed += 1
                continue
            misses = report(level, corner, view_path, rows, skipped)
            compared = sum(not status.startswith("not compared") for *_, status in rows)
            print(f"check_views: {level} {corner}: {compared - misses} of {compared} figures agree, "
                  f"{len(rows) - compared} not compared")
            failed += misses
            results.append({"level": level, "corner": corner, "view": str(view_path), "not_compared": sorted(skipped),
                            "rows": [dict(zip(("kind", "group", "clock", "view_ps", "layout_ps", "difference_ps",
                                               "status"), row)) for row in rows]})
    if args.figures:
        Path(args.figures).write_text(json.dumps(results, indent=1) + "\n")
    print(f"check_views: FAIL, {failed} figures or views disagree" if failed else "check_views: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
