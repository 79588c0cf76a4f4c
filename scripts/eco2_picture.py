# Picture of the top's strips after ECO 2
#
# klayout -zz -r scripts/eco2_picture.py -rd start=START.def -rd final=FINAL.def -rd lefs="LEF ..."
#         -rd out=PICTURE.png [-rd width=240] [-rd strip=45] [-rd whole=1]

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
            elif line.startswith("NETS "):
                break
            match = placed.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
    return components, die


sizes = read_sizes(lefs)
start_cells, _ = read_components(start)
final_cells, die = read_components(final)
print(f"eco2_picture: {len(start_cells)} start and {len(final_cells)} final components")

# Show the west and east strips side by side, the engines between them left out, or the
# whole die of an engine
whole = globals().get("whole", "") == "1"
strip_width = die[2] / 2 if whole else float(globals().get("strip", "45"))
gap = 0.0 if whole else 4.0
shift = die[2] - 2 * strip_width - gap


def place(x):
    """Picture coordinate of a die coordinate, or None in the engines' span."""
    if whole or x < strip_width:
        return x
    if x >= die[2] - strip_width:
        return x - shift
    return None


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("strips")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["block", "start", "removed", "spare"], 1)}
counts = dict.fromkeys(layers, 0)

# Mark the small cells with a box of this size, so that they show at the picture's scale
mark = 1.6


def draw(kind, master, x, y, orient, grow=False):
    left = place(x)
    if left is None or master not in sizes:
        return
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    right = left + cell_width if whole else min(left + cell_width, strip_width if x < strip_width else 2 * strip_width + gap)
    box = pya.DBox(left, y, right, y + cell_height)
    if grow:
        center = box.center()
        box = pya.DBox(center.x - mark / 2, center.y - mark / 2, center.x + mark / 2, center.y + mark / 2)
    top.shapes(layers[kind]).insert(box)
    counts[kind] += 1


for name, (master, x, y, orient) in final_cells.items():
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    if master == "ldpc_engine" or master.startswith("fakeram"):
        draw("block", master, x, y, orient)
    elif name.startswith("spare_"):
        draw("spare", master, x, y, orient, grow=True)
    elif name in start_cells:
        draw("start", master, x, y, orient)
for name, (master, x, y, orient) in start_cells.items():
    if name not in final_cells and not master.startswith(("FILLER", "TAPCELL", "DECAP")):
        draw("removed", master, x, y, orient, grow=True)
print("eco2_picture: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
if not counts["spare"] or not (whole or counts["removed"]):
    raise SystemExit("eco2_picture: no spare cell, or no removed cell in the strips")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "strips"
styles = {"block": (1, "#e4e4e4"), "start": (2, "#9aa5b1"), "removed": (3, "#1f77b4"), "spare": (4, "#d62728")}
for kind, (number, color) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
area = pya.DBox(0, die[1], 2 * strip_width + gap, die[3])
view.zoom_box(area)
picture_width = int(globals().get("width", "240"))
picture_height = int(picture_width * area.height() / area.width())
view.save_image(out, picture_width, picture_height)
print(f"eco2_picture: wrote {out} at {picture_width} x {picture_height}")
