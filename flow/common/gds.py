# GDS of a routed DEF with the cells' layouts
#
# Run as: klayout -zz -r flow/common/gds.py -rd tech=LYT -rd lefs="..." -rd def=DEF
#         -rd cells="GDS ..." -rd top=NAME -rd out=GDS [-rd empty=REGEX]

import re
import sys

import pya


def stream(tech_file, lef_files, def_file, cell_files, top_name, out_file, empty_pattern):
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

    result.write(out_file)
    print(f"gds: wrote {out_file}")
    return errors


sys.exit(stream(tech, lefs.split(), globals()["def"], cells.split(), top, out,  # noqa: F821
                globals().get("empty", "")))
