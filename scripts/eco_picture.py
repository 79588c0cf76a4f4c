# Picture of an ECO's cells in a strip of the routed top
#
# klayout -zz -r scripts/eco_picture.py -rd start=START.def -rd final=FINAL.def -rd lefs="LEF ..."
#         -rd prefix=eco1_ -rd out=PICTURE.png [-rd width=300]

import re

import pya


def read_sizes(paths):
    """Width and height of every macro in the LEF files, in um."""
    sizes = {}
    for path in paths.split():
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    """Placed components of a DEF as {name: (master, x, y, orient)} in um, and the die box."""
    components = {}
    units = 1000.0
    die = None
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            match = placed.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
    return components, die


sizes = read_sizes(lefs)
start_cells, _ = read_components(start)
final_cells, die = read_components(final)
print(f"eco_picture: {len(start_cells)} start and {len(final_cells)} final components")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("strip")
layers = {
    "block": layout.layer(1, 0),
    "start": layout.layer(2, 0),
    "copied": layout.layer(3, 0),
    "repair": layout.layer(4, 0),
}
counts = dict.fromkeys(layers, 0)
frame = None
for name, (master, x, y, orient) in final_cells.items():
    if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    if master == "ldpc_engine":
        kind = "block"
    elif name.startswith(prefix):
        kind = "copied"
    elif name not in start_cells:
        kind = "repair"
    else:
        kind = "start"
    box = pya.DBox(x, y, x + cell_width, y + cell_height)
    top.shapes(layers[kind]).insert(box)
    counts[kind] += 1
    if kind in ("copied", "repair"):
        frame = box if frame is None else frame + box
print("eco_picture: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
if frame is None:
    raise SystemExit("eco_picture: no ECO cell found")

# Frame the strip across its width, from the lowest to the highest ECO cell
margin = 10.0
left = min(frame.left, die[2] - 45.0)
area = pya.DBox(left - margin, frame.bottom - margin, die[2], frame.top + margin)
print(f"eco_picture: area {area.left:.1f} {area.bottom:.1f} {area.right:.1f} {area.top:.1f} um")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "strip"
styles = {"block": (1, "#d0d0d0"), "start": (2, "#7f8c9a"), "copied": (3, "#d62728"), "repair": (4, "#ff9f1c")}
for kind, (number, color) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(area)
picture_width = int(globals().get("width", "300"))
picture_height = int(picture_width * area.height() / area.width())
view.save_image(out, picture_width, picture_height)
print(f"eco_picture: wrote {out} at {picture_width} x {picture_height}")
