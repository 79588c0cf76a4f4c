# GDS of a routed DEF with the cells' layouts
#
# Run as: klayout -zz -r flow/common/gds.py -rd tech=LYT -rd lefs="..." -rd def=DEF
#         -rd cells="GDS ..." -rd top=NAME -rd out=GDS [-rd empty=REGEX] [-rd blocks=REGEX]

import re
import sys

import pya


def stream(tech_file, lef_files, def_file, cell_files, top_name, out_file, empty_pattern, blocks_pattern):
    tech = pya.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    # Read the routed design, then drop the LEF views of its cells
    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        print(f"gds: no cell {top_name} in {def_file}")
        return 1
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            cell.ghost_cell = True

    # Fill the emptied cells from the cell libraries. A cell that an earlier file defined
    # is skipped, so that a block's layout, which holds the cells it uses, adds no copies.
    library_options = pya.LoadLayoutOptions()
    library_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    for path in cell_files:
        print(f"gds: reading {path}")
        layout.read(path, library_options)

    # Keep the design's own tree alone
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(layout.cell(top_name))

    # Place hardened blocks again from the DEF. Their cells are empty when the DEF is read,
    # so a flipped block (FS) lands with its origin at the placed corner instead of a
    # block height above it.
    if blocks_pattern:
        place_blocks(result, result.cell(top_name), def_file, lef_files, re.compile(blocks_pattern))

    errors = 0
    allowed = re.compile(empty_pattern) if empty_pattern else None
    for cell in result.each_cell():
        if cell.name == top_name or not cell.is_empty():
            continue
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    print(f"gds: {sum(1 for _ in result.each_cell())} cells under {top_name}")

    # Write no time stamps, so that the same layout gives the same file
    save_options = pya.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    result.write(out_file, save_options)
    print(f"gds: wrote {out_file}")
    return errors


def place_blocks(layout, top, def_file, lef_files, pattern):
    """Set each matching block instance's transformation from its DEF orientation."""
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro is not None:
                sizes[macro] = (float(words[1]), float(words[3]))
    units = 1000.0
    placed = {}
    component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (N|S|FN|FS)\b")
    for line in open(def_file):
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        match = component.match(line)
        if match and pattern.fullmatch(match.group(2)):
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            placed[(round(x / layout.dbu), round(y / layout.dbu))] = (match.group(1), match.group(2), match.group(5))
    codes = {"N": pya.Trans.R0, "S": pya.Trans.R180, "FN": pya.Trans.M90, "FS": pya.Trans.M0}
    moved = 0
    for inst in list(top.each_inst()):
        key = (inst.trans.disp.x, inst.trans.disp.y)
        if key not in placed:
            continue
        name, master, orient = placed.pop(key)
        width, height = (round(value / layout.dbu) for value in sizes[master])
        offset = {"N": (0, 0), "S": (width, height), "FN": (width, 0), "FS": (0, height)}[orient]
        inst.trans = pya.Trans(codes[orient], key[0] + offset[0], key[1] + offset[1])
        moved += offset != (0, 0)
        print(f"gds: {name} ({master}) placed {orient} at {key[0] * layout.dbu:.3f} {key[1] * layout.dbu:.3f}")
    if placed:
        raise RuntimeError(f"gds: {len(placed)} blocks of the DEF not found in the layout")
    print(f"gds: {moved} flipped or rotated blocks moved to their DEF places")


sys.exit(stream(tech, lefs.split(), globals()["def"], cells.split(), top, out,  # noqa: F821
                globals().get("empty", ""), globals().get("blocks", "")))
