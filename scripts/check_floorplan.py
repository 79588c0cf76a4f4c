#!/usr/bin/env python3
"""Floorplan and scan check of the placed levels"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ENGINE = "ldpc_engine"
TOP = "hosur_ldpc"
MEMORY = "fakeram7_256x256"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class CheckError(Exception):
    pass


class Report:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def result(self, name, ok, detail):
        verdict = "PASS" if ok else "FAIL"
        if not ok:
            self.failures += 1
        print(f"{verdict} {self.level} {name}: {detail}", flush=True)

    def figure(self, name, value):
        print(f"FIGURE {self.level} {name} {value}", flush=True)


def require(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing input {path}")
    return path


# Settings of the flow, as its scripts set them
def flow_settings(path, names):
    values = {}
    with open(require(path)) as source:
        for line in source:
            match = re.match(r"\s*set (\w+) (\S+)\s*$", line)
            if match and match.group(1) in names:
                values[match.group(1)] = match.group(2)
    missing = [name for name in names if name not in values]
    if missing:
        raise CheckError(f"{path} does not set {', '.join(missing)}")
    return values


# Sizes, classes and pins of LEF macros
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        section = None
        with open(require(path)) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": None, "pins": {}, "obs": []}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and section is None:
                    macro["class"] = words[1]
                elif words[0] == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "rects": []}
                    macro["pins"][words[1]] = pin
                    section = "pin"
                elif words[0] == "OBS":
                    section = "obs"
                    layer = None
                elif words[0] == "DIRECTION" and section == "pin":
                    pin["direction"] = words[1]
                elif words[0] == "USE" and section == "pin":
                    pin["use"] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    rect = tuple(float(value) for value in words[1:5])
                    if section == "pin":
                        pin["rects"].append((layer, rect))
                    elif section == "obs":
                        macro["obs"].append((layer, rect))
                elif words[0] == "END" and len(words) > 1:
                    if section == "pin" and pin is not None and words[1] in macro["pins"]:
                        section = None
                    elif words[1] not in ("PORT",):
                        if macro is not None and words[1] in macros:
                            macro = None
                        section = None
    return macros


def unescape(name):
    return name.replace("\\", "")


# Components, pins, supply shapes and nets of a DEF
def read_def(path):
    design = {"components": {}, "pins": {}, "vias": {}, "supply": [], "nets": {}, "rows": 0}
    section = None
    entry = None
    with open(require(path)) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                design["dbu"] = float(words[3])
                continue
            if head == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
                continue
            if head == "ROW":
                design["rows"] += 1
                continue
            if head in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS") and section is None:
                section = head
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "VIAS" and head == "-":
                layers = re.findall(r"\b(M\d)\b", line)
                design["vias"][words[1]] = sorted(set(layers), key=LAYER_ORDER.index)
            elif section == "COMPONENTS" and head == "-":
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", line)
                design["components"][unescape(words[1])] = {
                    "master": words[2],
                    "status": match.group(1) if match else "UNPLACED",
                    "x": int(match.group(2)) if match else None,
                    "y": int(match.group(3)) if match else None,
                    "orient": match.group(4) if match else None,
                    "halo": tuple(int(value) for value in halo.groups()) if halo else None,
                }
            elif section == "PINS":
                if head == "-":
                    entry = {"net": None, "direction": None, "use": "SIGNAL", "shapes": [], "place": None}
                    design["pins"][unescape(words[1])] = entry
                    match = re.search(r"\+ NET (\S+)", line)
                    if match:
                        entry["net"] = unescape(match.group(1))
                match = re.search(r"\+ DIRECTION (\w+)", line)
                if match:
                    entry["direction"] = match.group(1)
                match = re.search(r"\+ USE (\w+)", line)
                if match:
                    entry["use"] = match.group(1)
                for layer, x1, y1, x2, y2 in re.findall(
                        r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                    entry["shapes"].append((layer, int(x1), int(y1), int(x2), int(y2)))
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    entry["place"] = (int(match.group(2)), int(match.group(3)), match.group(4))
            elif section == "SPECIALNETS":
                if head == "-":
                    entry = words[1]
                for segment in re.split(r"\bNEW\b|\+ ROUTED\b", line)[1:]:
                    read_route(design, entry, segment)
            elif section == "NETS":
                if head == "-":
                    entry = {"terms": [], "layers": set()}
                    design["nets"][unescape(words[1])] = entry
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    entry["terms"].append((unescape(inst), unescape(pin)))
                for layer in re.findall(r"(?:ROUTED|NEW) (M\d)\b", line):
                    entry["layers"].add(layer)
    if "die" not in design:
        raise CheckError(f"{path} has no DIEAREA")
    return design


# One supply wire or via: (net, layer or via, x1, y1, x2, y2) in database units
def read_route(design, net, segment):
    words = segment.split()
    if len(words) < 2 or not re.match(r"M\d", words[0]):
        return
    layer, width = words[0], int(words[1])
    points = [(x, y) for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*) \)", segment)]
    tail = segment.strip().split()[-1]
    if not points:
        return
    x, y = int(points[0][0]), int(points[0][1])
    if tail in design["vias"]:
        design["supply"].append((net, "via:" + tail, x, y, x, y))
        return
    if len(points) >= 2:
        x2 = x if points[1][0] == "*" else int(points[1][0])
        y2 = y if points[1][1] == "*" else int(points[1][1])
        half = width // 2
        across_x = half if x == x2 else 0
        across_y = half if y == y2 else 0
        design["supply"].append((net, layer, min(x, x2) - across_x, min(y, y2) - across_y,
                                 max(x, x2) + across_x, max(y, y2) + across_y))


def master_box(component, macros, dbu):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"], component["y"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_box(pin):
    x, y, orient = pin["place"]
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    return layer, (x + x1, y + y1, x + x2, y + y2)


def pin_edge(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2],
                 "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


# Placement legality and supply connectivity, by the open placer's own checks
def legality(report, level, def_path, lefs):
    tool = shutil.which("openroad")
    if tool is None:
        raise CheckError("openroad is not installed")
    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "legal.tcl")
        with open(script, "w") as out:
            for lef in lefs:
                out.write(f"read_lef {lef}\n")
            out.write(f"read_def {def_path}\n")
            out.write("if {[catch {check_placement -verbose} err]} {puts \"RESULT placement FAIL $err\"} "
                      "else {puts \"RESULT placement PASS\"}\n")
            for net in ("VDD", "VSS"):
                out.write(f"if {{[catch {{check_power_grid -net {net}}} err]}} "
                          f"{{puts \"RESULT grid_{net} FAIL $err\"}} else {{puts \"RESULT grid_{net} PASS\"}}\n")
        print(f"check {level}: legality and supply grid in openroad", flush=True)
        try:
            run = subprocess.run([tool, "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                                 capture_output=True, text=True, timeout=1800)
        except subprocess.TimeoutExpired:
            raise CheckError("openroad timed out")
    results = dict(re.findall(r"^RESULT (\S+) (PASS|FAIL)", run.stdout, re.M))
    for name, marks in (("placement", ("DPL-",)), ("grid_VDD", ("net VDD", "/VDD")), ("grid_VSS", ("net VSS", "/VSS"))):
        if name not in results:
            raise CheckError(f"openroad gave no {name} result (exit {run.returncode})")
        lines = [line.strip() for line in run.stdout.splitlines()
                 if any(mark in line for mark in marks) and ("ERROR" in line or "WARN" in line or "PSM-0040" in line)]
        detail = "; ".join(lines[:2]) or ("check_placement clean" if name == "placement" else "connected")
        report.result(f"legal_{name}", results[name] == "PASS", detail)


def supply_reaches(report, design, macros, dbu, insts, via_layers, name):
    missing = []
    for inst in insts:
        box = master_box(design["components"][inst], macros, dbu)
        for net in ("VDD", "VSS"):
            hits = 0
            for owner, kind, x1, y1, x2, y2 in design["supply"]:
                if owner != net or not kind.startswith("via:"):
                    continue
                layers = design["vias"][kind[4:]]
                if set(via_layers) <= set(layers) and box[0] <= x1 <= box[2] and box[1] <= y1 <= box[3]:
                    hits += 1
            if hits == 0:
                missing.append(f"{inst}/{net}")
    report.result(name, not missing, f"{len(insts)} macros, unjoined: {', '.join(missing[:4]) or 'none'}")


# Walk each chain from its scan input port to its scan output port, through the buffers
# and inverters that repairs put on its links
def chains(report, design, macros, count_of_chains, expected):
    net_of = {}
    loads = {}
    for net, entry in design["nets"].items():
        for inst, pin in entry["terms"]:
            net_of[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))
    masters = {name: comp["master"] for name, comp in design["components"].items()}

    def reach(start):
        stages, ends, todo, visited = [], [], [start], set()
        while todo:
            net = todo.pop()
            if net in visited:
                continue
            visited.add(net)
            for inst, pin in loads.get(net, []):
                if inst == "PIN":
                    ends.append(pin)
                elif pin == "SI":
                    stages.append(inst)
                elif pin == "A" and re.match(r"(BUF|INV|HB)", masters.get(inst, "")):
                    following = net_of.get((inst, "Y"))
                    if following:
                        todo.append(following)
        return stages, ends

    flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    seen = set()
    lengths = {}
    for chain, scan_in, scan_out in expected:
        net = net_of.get(("PIN", scan_in))
        length = 0
        ok = net is not None
        while ok:
            stages, ends = reach(net)
            if scan_out in ends and not stages:
                break
            if len(stages) != 1 or stages[0] in seen:
                ok = False
                break
            seen.add(stages[0])
            length += 1
            net = net_of.get((stages[0], "QN"))
            ok = net is not None
        lengths[chain] = length if ok else None
    broken = [str(chain) for chain, length in lengths.items() if length is None]
    report.result("scan_chains_stitched", not broken and seen == flops,
                  f"lengths {lengths}, {len(seen)} of {len(flops)} scan flops on chains"
                  + (f", broken chains {', '.join(broken)}" if broken else ""))
    return lengths


def check_engine(build, report):
    settings = flow_settings(os.path.join(REPO, "flow", ENGINE, "floorplan.tcl"),
                             ["target_utilization", "halo_x", "halo_y", "core_margin"])
    settings.update(flow_settings(os.path.join(REPO, "flow", ENGINE, "setup.tcl"),
                                  ["max_layer", "band_layer", "min_layer"]))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    cell_lefs = sorted(os.path.join(platform, "lef", name) for name in os.listdir(os.path.join(platform, "lef"))
                       if re.match(r"asap7sc7p5t_28_\w+_1x_220121a\.lef$", name))
    memory_lef = os.path.join(platform, "lef", f"{MEMORY}.lef")
    macros = read_lef(cell_lefs + [memory_lef])
    def_path = os.path.join(build, ENGINE, "place", f"{ENGINE}.def")
    print(f"check {ENGINE}: reading {def_path}", flush=True)
    design = read_def(def_path)
    dbu = design["dbu"]
    die = design["die"]
    margin = round(float(settings["core_margin"]) * dbu)
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    height = die[3] - die[1]
    band = (die[1] + height / 3, die[1] + 2 * height / 3)

    # Utilization against the target
    areas = {"macro": 0.0, "cells": 0.0}
    for name, comp in design["components"].items():
        if comp["master"] not in macros:
            raise CheckError(f"no LEF for {comp['master']}")
        width, tall = macros[comp["master"]]["size"]
        areas["macro" if macros[comp["master"]]["class"] == "BLOCK" else "cells"] += width * tall
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    utilization = 100 * (areas["macro"] + areas["cells"]) / core_area
    target = 100 * float(settings["target_utilization"])
    report.figure("utilization_pct", f"{utilization:.2f}")
    report.result("utilization", abs(utilization - target) <= 3.0,
                  f"{utilization:.2f}% of {core_area:.0f} um2 against {target:.0f}% (within 3 points)")

    # Memories in two edge columns, pins facing the logic, three banks stacked
    memories = sorted(name for name, comp in design["components"].items() if comp["master"] == MEMORY)
    if len(memories) != 6:
        report.result("memory_count", False, f"{len(memories)} memories, expected 6")
        return
    problems = []
    for name in memories:
        comp = design["components"][name]
        memory_set, bank = [int(value) for value in re.findall(r"\d+", name)[-2:]]
        box = master_box(comp, macros, dbu)
        expected_orient = "FN" if memory_set == 0 else "N"
        if comp["orient"] != expected_orient:
            problems.append(f"{name} is {comp['orient']}, expected {expected_orient}")
        if memory_set == 0 and box[0] != core[0]:
            problems.append(f"{name} not on the west core edge")
        if memory_set == 1 and abs(box[2] - core[2]) > 1:
            problems.append(f"{name} not on the east core edge")
        low = core[1] + bank * (core[3] - core[1]) / 3 - 0.5 * dbu
        if not (low <= box[1] <= low + 1.0 * dbu):
            problems.append(f"{name} bank {bank} at y {box[1] / dbu}")
        if comp["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{name} is {comp['status']}")
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            problems.append(f"{name} leaves the die")
    report.result("memory_columns", not problems, "; ".join(problems[:4]) or "set 0 west mirrored, set 1 east, banks 0 to 2 upward")

    # Halos: no cell within them, and macros apart
    halo = (round(float(settings["halo_x"]) * dbu), round(float(settings["halo_y"]) * dbu))
    boxes = [master_box(design["components"][name], macros, dbu) for name in memories]
    inside = []
    for name, comp in design["components"].items():
        if comp["master"] == MEMORY or comp["x"] is None:
            continue
        box = master_box(comp, macros, dbu)
        for memory in boxes:
            keep_out = (memory[0] - halo[0], memory[1] - halo[1], memory[2] + halo[0], memory[3] + halo[1])
            if overlap(box, keep_out):
                inside.append(name)
    clashes = sum(overlap(a, b) for i, a in enumerate(boxes) for b in boxes[i + 1:])
    report.result("halos", not inside and clashes == 0,
                  f"{len(inside)} cells in a {halo[0] / dbu} x {halo[1] / dbu} um halo, {clashes} macro overlaps"
                  + (f", first {inside[0]}" if inside else ""))

    # No M6 shape in the band: supply wires, vias, pins and routes
    band_layer = settings["band_layer"]
    in_band = []
    for net, kind, x1, y1, x2, y2 in design["supply"]:
        layers = design["vias"][kind[4:]] if kind.startswith("via:") else [kind]
        if band_layer in layers and y2 > band[0] and y1 < band[1]:
            in_band.append(f"{net} {kind} at y {y1 / dbu:.2f}")
    for name, pin in design["pins"].items():
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if layer == band_layer and pin["place"]:
                _, box = pin_box(pin)
                if box[3] > band[0] and box[1] < band[1]:
                    in_band.append(f"pin {name}")
    routed = [net for net, entry in design["nets"].items() if band_layer in entry["layers"]]
    report.result("band_free", not in_band,
                  f"{band_layer} band {band[0] / dbu:.2f} to {band[1] / dbu:.2f} um: {len(in_band)} shapes"
                  + (f", first {in_band[0]}" if in_band else "")
                  + (f"; {len(routed)} routed nets use {band_layer}, checked after routing" if routed else ""))
    stripes = [1 for net, kind, x1, y1, x2, y2 in design["supply"] if kind == band_layer]
    report.result("band_layer_stripes", len(stripes) > 0, f"{len(stripes)} {band_layer} supply stripes outside the band")

    # Pins on their planned edges
    plan = [("load_*", "west", band_layer), ("result_*", "east", band_layer), ("status_*", "east", band_layer),
            ("cfg_*", "west", band_layer), ("core_clk", "north", None), ("core_rst_n", "north", None),
            ("scan_*", "north", None)]
    problems = []
    placed = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if not all(shape[0] == band_layer for shape in pin["shapes"]):
                problems.append(f"supply pin {name} off {band_layer}")
            continue
        rule = next((entry for entry in plan if re.fullmatch(entry[0].replace("*", ".*"), name)), None)
        if rule is None:
            problems.append(f"{name} has no planned edge")
            continue
        if not pin["place"]:
            problems.append(f"{name} unplaced")
            continue
        layer, box = pin_box(pin)
        edge = pin_edge(box, die)
        placed += 1
        if edge != rule[1]:
            problems.append(f"{name} on {edge}, planned {rule[1]}")
        if rule[2] and layer != rule[2]:
            problems.append(f"{name} on {layer}, planned {rule[2]}")
        if rule[1] == "north" and abs((box[0] + box[2]) / 2 - (die[0] + die[2]) / 2) > 0.15 * (die[2] - die[0]):
            problems.append(f"{name} far from the center of the north edge")
    report.result("pin_edges", not problems, f"{placed} signal pins; " + ("; ".join(problems[:4]) or "all on plan"))

    # Routing layers
    limit = LAYER_ORDER.index(settings["max_layer"])
    high = [kind for net, kind, *_ in design["supply"] if not kind.startswith("via:") and LAYER_ORDER.index(kind) > limit]
    high += [f"pin {name}" for name, pin in design["pins"].items()
             for shape in pin["shapes"] if LAYER_ORDER.index(shape[0]) > limit]
    high += [f"net {net}" for net, entry in design["nets"].items()
             if any(LAYER_ORDER.index(layer) > limit for layer in entry["layers"])]
    report.result("layers", settings["min_layer"] == "M2" and settings["max_layer"] == "M6" and not high,
                  f"signals {settings['min_layer']} to {settings['max_layer']}, {len(high)} shapes above")

    supply_reaches(report, design, macros, dbu, memories, ["M4", "M5"], "memory_supply_joined")
    chains(report, design, macros, 4, [(c, f"scan_in[{c}]", f"scan_out[{c}]") for c in range(4)])
    legality(report, ENGINE, def_path, [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + cell_lefs + [memory_lef])

    # The abstract keeps the band's M6 open for the top
    lef_path = os.path.join(build, ENGINE, "abstract", f"{ENGINE}.lef")
    abstract = read_lef([lef_path])[ENGINE]
    abstract_height = abstract["size"][1]
    low, high_edge = abstract_height / 3, 2 * abstract_height / 3
    covered = [rect for layer, rect in abstract["obs"] if layer == band_layer and rect[3] > low + 0.01 and rect[1] < high_edge - 0.01]
    pins_in = [name for name, pin in abstract["pins"].items()
               for layer, rect in pin["rects"] if layer == band_layer and rect[3] > low and rect[1] < high_edge]
    lower = [layer for layer, rect in abstract["obs"] if layer in LAYER_ORDER[:5]]
    report.result("abstract_band_open", not covered and not pins_in and len(set(lower)) == 5,
                  f"{len(covered)} {band_layer} obstructions and {len(pins_in)} pins in the band, "
                  f"M1 to M5 covered: {len(set(lower)) == 5}")


def check_top(build, report):
    settings = flow_settings(os.path.join(REPO, "flow", TOP, "floorplan.tcl"), ["channel", "halo", "core_margin"])
    settings.update(flow_settings(os.path.join(REPO, "flow", TOP, "setup.tcl"), ["max_layer", "min_layer"]))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    cell_lefs = sorted(os.path.join(platform, "lef", name) for name in os.listdir(os.path.join(platform, "lef"))
                       if re.match(r"asap7sc7p5t_28_\w+_1x_220121a\.lef$", name))
    engine_lef = os.path.join(build, ENGINE, "abstract", f"{ENGINE}.lef")
    macros = read_lef(cell_lefs + [engine_lef])
    def_path = os.path.join(build, TOP, "place", f"{TOP}.def")
    print(f"check {TOP}: reading {def_path}", flush=True)
    design = read_def(def_path)
    dbu = design["dbu"]
    die = design["die"]
    center_y = (die[1] + die[3]) / 2

    areas = {"macro": 0.0, "cells": 0.0}
    for name, comp in design["components"].items():
        if comp["master"] not in macros:
            raise CheckError(f"no LEF for {comp['master']}")
        width, tall = macros[comp["master"]]["size"]
        areas["macro" if macros[comp["master"]]["class"] == "BLOCK" else "cells"] += width * tall
    margin = round(float(settings["core_margin"]) * dbu)
    core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin) / dbu / dbu
    report.figure("utilization_pct", f"{100 * (areas['macro'] + areas['cells']) / core_area:.2f}")

    # Engines in two rows of four, upper row mirrored, plain channels
    engines = {int(re.findall(r"\d+", name)[-1]): name
               for name, comp in design["components"].items() if comp["master"] == ENGINE}
    problems = []
    if sorted(engines) != list(range(8)):
        problems.append(f"engines {sorted(engines)}")
    boxes = {}
    for index, name in engines.items():
        comp = design["components"][name]
        boxes[index] = master_box(comp, macros, dbu)
        expected = "N" if index < 4 else "FS"
        if comp["orient"] != expected:
            problems.append(f"{name} is {comp['orient']}, expected {expected}")
        if comp["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{name} is {comp['status']}")
        if boxes[index][0] < die[0] or boxes[index][1] < die[1] or boxes[index][2] > die[2] or boxes[index][3] > die[3]:
            problems.append(f"{name} leaves the die")
    overlaps = sum(overlap(a, b) for i, a in enumerate(boxes.values()) for b in list(boxes.values())[i + 1:])
    if overlaps:
        problems.append(f"{overlaps} engine overlaps")
    channel = float(settings["channel"])
    gaps = []
    for row in (0, 4):
        for column in range(3):
            if row + column in boxes and row + column + 1 in boxes:
                gaps.append((boxes[row + column + 1][0] - boxes[row + column][2]) / dbu)
    if 0 in boxes and 4 in boxes:
        gaps.append((boxes[4][1] - boxes[0][3]) / dbu)
    if any(gap > 12.0 + 1e-6 or gap < 0 for gap in gaps):
        problems.append(f"channels {gaps} um")
    for index in range(4):
        if index in boxes and index + 4 in boxes and boxes[index][3] > boxes[index + 4][1]:
            problems.append(f"rows overlap at column {index}")
    report.result("engine_rows", not problems,
                  "; ".join(problems[:4]) or f"lower row R0, upper row MX, channels {min(gaps):.2f} to {max(gaps):.2f} um")

    halo = round(float(settings["halo"]) * dbu)
    inside = []
    for name, comp in design["components"].items():
        if comp["master"] == ENGINE or comp["x"] is None:
            continue
        box = master_box(comp, macros, dbu)
        for engine in boxes.values():
            if overlap(box, (engine[0] - halo, engine[1] - halo, engine[2] + halo, engine[3] + halo)):
                inside.append(name)
    report.result("halos", not inside, f"{len(inside)} cells within {halo / dbu} um of an engine")

    plan = [("s_axis_*", "west"), ("m_axis_*", "east"), ("apb_*", "south"), ("core_clk", "west"),
            ("core_rst_n", "west"), ("scan_en", "west"), (r"scan_(in|out)\[33\]", "south")]
    for chain in range(33):
        side = "west" if chain < 32 and (chain // 4) % 4 < 2 else "east"
        plan.append((rf"scan_(in|out)\[{chain}\]", side))
    # The core chain enters at the west strip and leaves at the east one
    plan.insert(0, (r"scan_in\[32\]", "west"))
    problems = []
    placed = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = next((entry for entry in plan if re.fullmatch(entry[0].replace("*", ".*"), name)), None)
        if rule is None:
            problems.append(f"{name} has no planned edge")
            continue
        if not pin["place"]:
            problems.append(f"{name} unplaced")
            continue
        layer, box = pin_box(pin)
        placed += 1
        edge = pin_edge(box, die)
        if edge != rule[1]:
            problems.append(f"{name} on {edge}, planned {rule[1]}")
        if name == "core_clk" and abs((box[1] + box[3]) / 2 - center_y) > 6 * dbu:
            problems.append("core_clk off the center channel")
    report.result("pin_edges", not problems, f"{placed} signal pins; " + ("; ".join(problems[:4]) or "all on plan"))

    limit = LAYER_ORDER.index(settings["max_layer"])
    high = [f"pin {name}" for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")
            for shape in pin["shapes"] if LAYER_ORDER.index(shape[0]) > limit]
    high += [f"net {net}" for net, entry in design["nets"].items()
             if any(LAYER_ORDER.index(layer) > limit for layer in entry["layers"])]
    # The top's M6 stays off the engines: no wire, no M5 to M6 via, and its M6 to M7 vias
    # only on the engines' stripes outside their bands
    over_engines = []
    for net, kind, x1, y1, x2, y2 in design["supply"]:
        layers = design["vias"][kind[4:]] if kind.startswith("via:") else [kind]
        if "M6" not in layers:
            continue
        for engine in boxes.values():
            inside = x2 > engine[0] and x1 < engine[2] and y2 > engine[1] and y1 < engine[3]
            third = (engine[3] - engine[1]) / 3
            in_band = inside and y2 > engine[1] + third and y1 < engine[3] - third
            if (inside and (not kind.startswith("via:") or "M5" in layers)) or in_band:
                over_engines.append(f"{net} {kind} at ({x1 / dbu:.1f}, {y1 / dbu:.1f})")
                break
    report.result("layers", settings["max_layer"] == "M7" and not high and not over_engines,
                  f"signals {settings['min_layer']} to {settings['max_layer']}, {len(high)} signal shapes above, "
                  f"{len(over_engines)} top M6 supply shapes over the engines"
                  + (f", first {over_engines[0]}" if over_engines else ""))

    supply_reaches(report, design, macros, dbu, list(engines.values()), ["M6", "M7"], "engine_supply_joined")
    chains(report, design, macros, 2, [(32, "scan_in[32]", "scan_out[32]"), (33, "scan_in[33]", "scan_out[33]")])
    legality(report, TOP, def_path, [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + cell_lefs + [engine_lef])


def run(build, levels):
    failures = 0
    for level in levels:
        report = Report(level)
        try:
            (check_engine if level == ENGINE else check_top)(build, report)
        except CheckError as error:
            report.result("inputs", False, str(error))
        failures += report.failures
        print(f"check {level}: {report.failures} failed", flush=True)
    return failures


# Doctored copies of the placed engine, each of which the check must fail
def selftest(build):
    source = os.path.join(build, ENGINE)
    with open(require(os.path.join(source, "place", f"{ENGINE}.def"))) as handle:
        text = handle.read()
    memory = re.search(r"^    - (\S+) fakeram7_256x256 \+ FIXED \( (\d+) (\d+) \) (\S+)", text, re.M)
    pin = re.search(r"^    - (load_data\[0\]) .*\n(.*\n)*?\s+\+ (FIXED|PLACED) \( (\d+) (\d+) \)", text, re.M)
    if not memory or not pin:
        raise CheckError("selftest found no memory or pin to doctor")
    cases = {
        "missing DEF": None,
        "memory turned": text.replace(memory.group(0), memory.group(0)[:-2] + "N ", 1)
                         if memory.group(4) == "FN" else None,
        "pin in the band": text[:pin.start(4)] + pin.group(4) + " " + str(int(int(re.search(r"DIEAREA \( 0 0 \) \( \d+ (\d+)", text).group(1)) / 2))
                           + text[pin.end(5):],
        "chain cut": re.sub(r"\( (\S+) SI \)", "", text, count=1),
        "memory overlap": text.replace(memory.group(0), memory.group(0).replace(
            f"( {memory.group(2)} {memory.group(3)} )", f"( {memory.group(2)} {int(memory.group(3)) + 40000} )"), 1),
    }
    # Drop the supply vias onto the first memory's bars
    x0, y0 = int(memory.group(2)), int(memory.group(3))
    kept = []
    for line in text.splitlines(keepends=True):
        via = re.search(r"NEW M4 0 \+ SHAPE \w+ \( (\d+) (\d+) \) VIA45", line)
        if via and x0 <= int(via.group(1)) <= x0 + 33250 and y0 <= int(via.group(2)) <= y0 + 84000:
            continue
        kept.append(line)
    cases["memory supply cut"] = "".join(kept)
    missed = 0
    for name, doctored in cases.items():
        with tempfile.TemporaryDirectory() as work:
            copy = os.path.join(work, ENGINE)
            os.makedirs(os.path.join(copy, "place"))
            shutil.copytree(os.path.join(source, "abstract"), os.path.join(copy, "abstract"))
            if doctored is not None:
                with open(os.path.join(copy, "place", f"{ENGINE}.def"), "w") as out:
                    out.write(doctored)
            print(f"selftest: {name}", flush=True)
            failed = run(work, [ENGINE])
        if failed == 0:
            print(f"selftest MISSED {name}", flush=True)
            missed += 1
        else:
            print(f"selftest caught {name}", flush=True)
    return missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(REPO, "build"))
    parser.add_argument("--level", choices=[ENGINE, TOP, "all"], default="all")
    parser.add_argument("--selftest", action="store_true", help="check doctored copies of the placed engine")
    args = parser.parse_args()
    if args.selftest:
        try:
            missed = selftest(args.build)
        except CheckError as error:
            print(f"selftest FAIL: {error}")
            return 1
        print(f"selftest: {missed} doctored copies passed unseen")
        return 1 if missed else 0
    levels = [ENGINE, TOP] if args.level == "all" else [args.level]
    failures = run(args.build, levels)
    print(f"check_floorplan: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
