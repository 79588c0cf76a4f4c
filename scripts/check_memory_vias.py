"""Memory supply vias of the engine"""

# Run with KLayout's Python: every M4 shape of the engine's power vias that lies inside
# a memory's outline must stand on one of that memory's supply bars

import argparse
import re
import sys

import klayout.db as db

M4 = (40, 0)
GRID_VIA = re.compile(r"VIA_VIA45_\d+_\d+_58_58")


def memory_bars(lef_path, macro):
    """Supply rectangles on M4 and the outline of the memory, in its own coordinates"""
    text = open(lef_path).read()
    body = re.search(rf"MACRO {re.escape(macro)}\b(.*?)END {re.escape(macro)}\b", text, re.S)
    if not body:
        sys.exit(f"check_memory_vias: {macro} is not in {lef_path}")
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body.group(1))
    bars = []
    for pin in re.finditer(r"PIN (VDD|VSS)\b(.*?)END \1\b", body.group(1), re.S):
        layer = None
        for line in pin.group(2).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if rect and layer == "M4":
                bars.append(db.DBox(*map(float, rect.groups())))
    if not bars or not size:
        sys.exit(f"check_memory_vias: no M4 supply bars or size for {macro} in {lef_path}")
    return db.DBox(0, 0, float(size.group(1)), float(size.group(2))), bars


def memory_places(def_path, macro):
    """Origin and orientation of each memory in the engine's DEF"""
    places = []
    units = 1000.0
    with open(def_path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            found = re.match(rf"\s*- (\S+) {re.escape(macro)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                places.append((found.group(1), int(found.group(2)) / units, int(found.group(3)) / units,
                               found.group(4)))
    if not places:
        sys.exit(f"check_memory_vias: no {macro} in {def_path}")
    return places


def placement(outline, x, y, orient):
    """Transformation from the memory's coordinates to the engine's, as DEF places it"""
    width, height = outline.width(), outline.height()
    table = {
        "N": db.DCplxTrans(1, 0, False, x, y),
        "FN": db.DCplxTrans(1, 180, True, x + width, y),
        "S": db.DCplxTrans(1, 180, False, x + width, y + height),
        "FS": db.DCplxTrans(1, 0, True, x, y + height),
    }
    if orient not in table:
        sys.exit(f"check_memory_vias: orientation {orient} is not handled")
    return table[orient]


def check(gds_path, def_path, lef_path, macro):
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    layer = layout.find_layer(*M4)
    if layer is None:
        sys.exit(f"check_memory_vias: {gds_path} has no M4")
    dbu = layout.dbu
    outline, bars = memory_bars(lef_path, macro)

    # M4 of the grid's via cells placed in the engine's top cell
    vias = db.Region()
    count = 0
    for instance in top.each_inst():
        if not GRID_VIA.fullmatch(instance.cell.name):
            continue
        shapes = db.Region(instance.cell.begin_shapes_rec(layer)).transformed(instance.cplx_trans)
        vias += shapes
        count += 1
    print(f"check_memory_vias: {count} grid via placements in {top.name}")

    failures = 0
    checked = 0
    for name, x, y, orient in memory_places(def_path, macro):
        trans = placement(outline, x, y, orient)
        area = db.Region(outline.transformed(trans).to_itype(dbu))
        allowed = db.Region()
        for bar in bars:
            allowed.insert(bar.transformed(trans).to_itype(dbu))
        inside = vias & area
        stray = inside - allowed
        checked += inside.count()
        if not stray.is_empty():
            failures += 1
            first = next(iter(stray.each())).to_dtype(dbu)
            print(f"check_memory_vias: FAIL {name}: {stray.count()} via shapes off its supply bars, first {first}")
    print(f"check_memory_vias: {checked} via shapes inside {macro} outlines, {failures} memories with stray shapes")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="fakeram7_256x256")
    parser.add_argument("--selftest", action="store_true", help="move one via off its bar first, and expect a failure")
    args = parser.parse_args()
    if args.selftest:
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.top_cell()
        outline, _ = memory_bars(args.lef, args.macro)
        name, x, y, orient = memory_places(args.def_path, args.macro)[0]
        first = outline.transformed(placement(outline, x, y, orient))
        moved = next(instance for instance in top.each_inst()
                     if GRID_VIA.fullmatch(instance.cell.name) and first.contains(instance.dbbox().center()))
        print(f"check_memory_vias: selftest moves {moved.cell.name} at {moved.dbbox()} over {name} up 0.2 um")
        moved.transform(db.DTrans(0.0, 0.2))
        doctored = args.gds.replace(".gds", "_selftest.gds")
        layout.write(doctored)
        failures = check(doctored, args.def_path, args.lef, args.macro)
        if failures == 0:
            sys.exit("check_memory_vias: FAIL selftest: a via moved 0.2 um off its bar was not caught")
        print("check_memory_vias: selftest PASS: the moved via was caught")
        return
    failures = check(args.gds, args.def_path, args.lef, args.macro)
    print("check_memory_vias: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
