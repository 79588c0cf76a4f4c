#!/usr/bin/env python3
"""Utilization, channel and SLVT targets of the routed levels"""

import argparse
import os
import re
import sys
import tempfile

from check_floorplan import CheckError, Report, flow_settings, read_lef, require

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ENGINE = "ldpc_engine"
TOP = "hosur_ldpc"
MEMORY = "fakeram7_256x256"

# Targets of the specification
UTILIZATION_TARGET = 62.0
CHANNEL_LIMIT = 12.0
SLVT_LIMIT = 25.0

# The outline was sized for 62% with an allowance of 8% of the cell area for the tree,
# hold and repair buffers. Two points are about 850 um2, or 9% of the routed engine's
# cell area, so a miss of the allowance by its own size still passes.
UTILIZATION_TOLERANCE = 2.0

# Statements of a DEF that the check reads or passes over, and the sections it skips whole
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                  "GCELLGRID", "HISTORY", "TECHNOLOGY"}
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "VIAS", "STYLES", "REGIONS", "GROUPS", "BLOCKAGES",
                "PINS", "PINPROPERTIES", "SPECIALNETS", "NETS", "SCANCHAINS", "FILLS", "SLOTS"}
COMPONENT = re.compile(r"^- (\S+) (\S+)((?: \+ \w+(?: [^+;]*?)?)*) ;$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")

# Cells a plain channel may hold: repeaters, clock buffers, taps and fill
CHANNEL_CELLS = re.compile(r"^(BUF|INV|HB|TAPCELL|FILLER|DECAP)")


# Die, units and placed components of a DEF; every other line must be known
def read_def(path):
    design = {"components": {}}
    section = None
    statement = ""
    declared = None
    with open(require(path)) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            head = text.split()[0]
            if section is not None and section != "COMPONENTS":
                if text == f"END {section}":
                    section = None
                continue
            if section == "COMPONENTS":
                if text == "END COMPONENTS":
                    if statement:
                        raise CheckError(f"{path}:{number}: component statement not ended")
                    section = None
                    continue
                statement = f"{statement} {text}".strip()
                if not statement.endswith(";"):
                    continue
                match = COMPONENT.match(statement)
                if not match:
                    raise CheckError(f"{path}:{number}: unparsed component: {statement[:80]}")
                place = PLACEMENT.search(match.group(3))
                design["components"][match.group(1).replace("\\", "")] = {
                    "master": match.group(2),
                    "status": place.group(1) if place else "UNPLACED",
                    "x": int(place.group(2)) if place else None,
                    "y": int(place.group(3)) if place else None,
                    "orient": place.group(4) if place else None,
                }
                statement = ""
                continue
            if head == "COMPONENTS":
                declared = int(text.split()[1])
                section = head
            elif head in DEF_SECTIONS:
                section = head
            elif head == "UNITS":
                design["dbu"] = float(text.split()[3])
            elif head == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(numbers) != 4:
                    raise CheckError(f"{path}:{number}: DIEAREA is no rectangle")
                design["die"] = numbers
            elif head in DEF_STATEMENTS or text == "END DESIGN":
                pass
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {text[:80]}")
    if section is not None:
        raise CheckError(f"{path}: section {section} not ended")
    for key in ("dbu", "die"):
        if key not in design:
            raise CheckError(f"{path} has no {key.upper()}")
    if declared is None or declared != len(design["components"]):
        raise CheckError(f"{path}: {len(design['components'])} components read, {declared} declared")
    return design


def platform_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lef_dir = os.path.join(platform, "lef")
    cells = sorted(os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
                   if re.match(r"asap7sc7p5t_28_\w+_1x_220121a\.lef$", name))
    return cells + [os.path.join(lef_dir, f"{MEMORY}.lef")]


# Areas of macros, logic cells and taps, and the SLVT share of the logic cells
def areas(design, macros):
    totals = {"macro": 0.0, "logic": 0.0, "tap": 0.0, "slvt_area": 0.0, "cells": 0, "slvt_cells": 0}
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']} ({name})")
        if component["status"] == "UNPLACED":
            raise CheckError(f"{name} is not placed")
        area = master["size"][0] * master["size"][1]
        kind = master.get("class_line")
        if not kind:
            raise CheckError(f"no LEF class for {component['master']}")
        if kind == "BLOCK":
            totals["macro"] += area
            continue
        if "SPACER" in kind:
            continue
        if "WELLTAP" in kind or "ENDCAP" in kind:
            totals["tap"] += area
            continue
        totals["logic"] += area
        totals["cells"] += 1
        if component["master"].endswith("_ASAP7_75t_SL"):
            totals["slvt_area"] += area
            totals["slvt_cells"] += 1
    return totals


# Full CLASS of each LEF macro (CORE, CORE SPACER, CORE WELLTAP, BLOCK)
def read_classes(paths, macros):
    for path in paths:
        macro = None
        with open(require(path)) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro in macros and "class_line" not in macros[macro]:
                    macros[macro]["class_line"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None


def slvt_results(report, totals):
    if totals["cells"] == 0:
        raise CheckError("no logic cell found")
    by_count = 100.0 * totals["slvt_cells"] / totals["cells"]
    by_area = 100.0 * totals["slvt_area"] / totals["logic"]
    report.figure("logic_cells", totals["cells"])
    report.figure("slvt_share_count_pct", f"{by_count:.2f}")
    report.figure("slvt_share_area_pct", f"{by_area:.2f}")
    report.result("slvt_share", by_count <= SLVT_LIMIT and by_area <= SLVT_LIMIT,
                  f"{totals['slvt_cells']} of {totals['cells']} cells ({by_count:.2f}%), "
                  f"{by_area:.2f}% of the cell area, limit {SLVT_LIMIT:.0f}%")


def check_engine(build, stages, report):
    lefs = platform_lefs()
    macros = read_lef(lefs)
    read_classes(lefs, macros)
    settings = flow_settings(os.path.join(REPO, "flow", ENGINE, "floorplan.tcl"), ["core_margin"])
    def_path = os.path.join(build, ENGINE, stages[ENGINE], f"{ENGINE}.def")
    print(f"check {ENGINE}: reading {def_path}", flush=True)
    design = read_def(def_path)
    dbu = design["dbu"]
    die = design["die"]
    margin = round(float(settings["core_margin"]) * dbu)
    core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin) / dbu / dbu
    totals = areas(design, macros)
    if totals["macro"] == 0:
        raise CheckError(f"no {MEMORY} in {def_path}")

    # Utilization as the specification counts it: cells, taps and macros over the core
    utilization = 100.0 * (totals["macro"] + totals["logic"] + totals["tap"]) / core_area
    free_density = 100.0 * (totals["logic"] + totals["tap"]) / (core_area - totals["macro"])
    report.figure("core_area_um2", f"{core_area:.1f}")
    report.figure("macro_area_um2", f"{totals['macro']:.1f}")
    report.figure("cell_area_um2", f"{totals['logic']:.1f}")
    report.figure("tap_area_um2", f"{totals['tap']:.1f}")
    report.figure("utilization_pct", f"{utilization:.2f}")
    report.figure("cell_density_outside_macros_pct", f"{free_density:.2f}")
    report.result("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.2f}% against {UTILIZATION_TARGET:.0f}% "
                  f"(within {UTILIZATION_TOLERANCE:.0f} points)")
    slvt_results(report, totals)


def engine_box(component, size, dbu):
    width, height = size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"], component["y"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def check_top(build, stages, report):
    engine_lef = os.path.join(build, ENGINE, "abstract", f"{ENGINE}.lef")
    lefs = platform_lefs() + [engine_lef]
    macros = read_lef(lefs)
    read_classes(lefs, macros)
    def_path = os.path.join(build, TOP, stages[TOP], f"{TOP}.def")
    print(f"check {TOP}: reading {def_path}", flush=True)
    design = read_def(def_path)
    dbu = design["dbu"]
    slvt_results(report, areas(design, macros))

    # Channels between neighbors in each row, and between the rows in each column
    engines = {name: component for name, component in design["components"].items()
               if component["master"] == ENGINE}
    if len(engines) != 8:
        raise CheckError(f"{len(engines)} engines in {def_path}, expected 8")
    boxes = sorted((engine_box(component, macros[ENGINE]["size"], dbu), name) for name, component in engines.items())
    by_height = sorted(boxes, key=lambda entry: entry[0][1])
    lower = sorted(by_height[:4])
    upper = sorted(by_height[4:])
    channels = []
    for row in (lower, upper):
        for (west, west_name), (east, east_name) in zip(row, row[1:]):
            channels.append((f"{west_name}|{east_name}",
                             (west[2], min(west[1], east[1]), east[0], max(west[3], east[3])), "x"))
    for (south, south_name), (north, north_name) in zip(lower, upper):
        channels.append((f"{south_name}|{north_name}",
                         (min(south[0], north[0]), south[3], max(south[2], north[2]), north[1]), "y"))
    widths = {name: (box[2] - box[0] if axis == "x" else box[3] - box[1]) / dbu for name, box, axis in channels}
    for name, width in sorted(widths.items()):
        report.figure(f"channel_{name.replace('|', '_')}_um", f"{width:.3f}")
    wide = [f"{name} {width:.3f} um" for name, width in widths.items() if width > CHANNEL_LIMIT + 1e-6 or width < 0]
    report.result("channel_widths", not wide,
                  f"{len(widths)} channels, {min(widths.values()):.3f} to {max(widths.values()):.3f} um, "
                  f"limit {CHANNEL_LIMIT:.0f} um" + (f"; over: {', '.join(wide[:4])}" if wide else ""))

    # Plain channels hold only repeaters, clock buffers, taps and fill, also where they
    # cross. A cell counts only if its four corners lie in the channels, so that strip
    # cells across a channel's mouth stay with their strip.
    areas_plain = [area for channel, area, axis in channels]
    for column in range(3):
        areas_plain.append((lower[column][0][2], max(lower[column][0][3], lower[column + 1][0][3]),
                            lower[column + 1][0][0], min(upper[column][0][1], upper[column + 1][0][1])))
    logic = []
    for name, component in design["components"].items():
        if component["master"] == ENGINE or CHANNEL_CELLS.match(component["master"]):
            continue
        width, height = macros[component["master"]]["size"]
        box = (component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu))
        corners = [(box[0], box[1]), (box[0], box[3]), (box[2], box[1]), (box[2], box[3])]
        if all(any(area[0] <= x <= area[2] and area[1] <= y <= area[3] for area in areas_plain) for x, y in corners):
            logic.append(f"{name} ({component['master']})")
    report.result("channels_plain", not logic,
                  f"{len(logic)} logic cells in the channels" + (f", first {', '.join(logic[:3])}" if logic else ""))


class NamedReport(Report):
    def __init__(self, level):
        super().__init__(level)
        self.failed = []

    def result(self, name, ok, detail):
        super().result(name, ok, detail)
        if not ok:
            self.failed.append(f"{name}: {detail}")


def run(build, stages, levels, failed=None):
    failures = 0
    for level in levels:
        report = NamedReport(level)
        try:
            (check_engine if level == ENGINE else check_top)(build, stages, report)
        except CheckError as error:
            report.result("inputs", False, str(error))
        failures += report.failures
        if failed is not None:
            failed.extend(report.failed)
        print(f"check {level}: {report.failures} failed", flush=True)
    return failures


# Doctored copies of each level's layout, each of which the check must fail
def selftest(build, stages, work_root):
    texts = {}
    for level in (ENGINE, TOP):
        with open(require(os.path.join(build, level, stages[level], f"{level}.def"))) as handle:
            texts[level] = handle.read()
    engine = texts[ENGINE]
    top = texts[TOP]

    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", engine, re.M)
    moved = re.search(r"^(\s+- u_engine_3 ldpc_engine .*\+ (?:FIXED|FIRM|PLACED) \( )(\d+)( \d+ \))", top, re.M)
    logic = re.search(r"^(\s+- \S+ (?:NAND|NOR|AND|OR|XOR|XNOR|AO|OA)\w+ .*\+ PLACED \( )(\d+) (\d+)( \))", top, re.M)
    engine_3 = re.search(r"^\s+- u_engine_3 ldpc_engine .*\( (\d+) (\d+) \)", top, re.M)
    if not (die and moved and logic and engine_3):
        raise CheckError("selftest found nothing to doctor")
    components = engine.index("\nCOMPONENTS ")
    moved_cell = logic.group(1).split()[1]
    # Each case names the check that must fail on it, and a word of that check's message
    cases = {
        "missing engine layout": (ENGINE, None, "inputs", "missing"),
        "engine cells swapped to SLVT": (ENGINE, engine[:components] + re.sub(
            r"(\n    - \S+ (?!FILLER|DECAP|TAPCELL)\w+_ASAP7_75t_)L ", r"\1SL ", engine[components:]),
            "slvt_share", "limit"),
        "engine core grown by a fifth": (ENGINE, engine.replace(die.group(0), (
            f"DIEAREA ( {die.group(1)} {die.group(2)} ) ( {int(int(die.group(3)) * 1.2)} {die.group(4)} ) ;"), 1),
            "utilization", "against"),
        "unknown statement in the engine layout": (ENGINE, engine.replace(die.group(0), die.group(0) + "\nSHIELDS 1 ;", 1),
                                                   "inputs", "unparsed line"),
        "unknown component in the engine layout": (ENGINE, engine.replace(
            "\nEND COMPONENTS", "\n    - broken_cell ;\nEND COMPONENTS", 1), "inputs", "unparsed component"),
        "channel widened by 2 um": (TOP, top.replace(moved.group(0), moved.group(1) + str(int(moved.group(2)) + 2000)
                                                     + moved.group(3), 1), "channel_widths", "u_engine_2|u_engine_3"),
        "logic cell in a channel": (TOP, top.replace(logic.group(0), logic.group(1) + str(int(engine_3.group(1)) - 6000)
                                                     + " " + str(int(engine_3.group(2)) + 50000) + logic.group(4), 1),
                                    "channels_plain", moved_cell),
    }
    missed = 0
    for name, (level, doctored, check, word) in cases.items():
        with tempfile.TemporaryDirectory(dir=work_root) as work:
            for other in (ENGINE, TOP):
                os.makedirs(os.path.join(work, other, stages[other]))
            os.symlink(os.path.join(build, ENGINE, "abstract"), os.path.join(work, ENGINE, "abstract"))
            if doctored is not None:
                with open(os.path.join(work, level, stages[level], f"{level}.def"), "w") as out:
                    out.write(doctored)
            print(f"selftest: {name}", flush=True)
            failed = []
            run(work, stages, [level], failed)
        if any(line.startswith(f"{check}: ") and word in line for line in failed):
            print(f"selftest caught {name}", flush=True)
        else:
            print(f"selftest MISSED {name}: no failure of {check} naming {word}", flush=True)
            missed += 1
    return missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(REPO, "build"))
    parser.add_argument("--engine-stage", default="route", help="stage folder of the engine's layout")
    parser.add_argument("--top-stage", default="route", help="stage folder of the top's layout (place before routing)")
    parser.add_argument("--level", choices=[ENGINE, TOP, "all"], default="all")
    parser.add_argument("--selftest", action="store_true", help="check doctored copies of both levels")
    parser.add_argument("--work", default=None, help="folder for the doctored copies")
    parser.add_argument("--pending", default=os.path.join(REPO, "signoff", "pending"),
                        help="pending list whose targets:LEVEL:CHECK rows let a listed miss stand")
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    stages = {ENGINE: args.engine_stage, TOP: args.top_stage}
    if args.selftest:
        try:
            missed = selftest(build, stages, args.work)
        except CheckError as error:
            print(f"selftest FAIL: {error}")
            return 1
        print(f"selftest: {missed} doctored copies passed unseen")
        return 1 if missed else 0
    levels = [ENGINE, TOP] if args.level == "all" else [args.level]
    failed = []
    failures = run(build, stages, levels, failed)
    listed = pending_rows(args.pending)
    unlisted = [line for line in failed if line.split(":")[0] not in listed]
    for line in failed:
        if line not in unlisted:
            print(f"check_targets: {line.split(':')[0]} fails, listed as pending")
    print(f"check_targets: {failures} failed, {len(unlisted)} of them not listed as pending")
    return 1 if unlisted else 0


def pending_rows(path):
    """Checks named by rows targets:LEVEL:CHECK of a pending list."""
    checks = set()
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields and not line.startswith("#") and fields[0].count(":") == 2:
                    group, level, check = fields[0].split(":")
                    if group == "targets":
                        checks.add(check)
    return checks


if __name__ == "__main__":
    sys.exit(main())
