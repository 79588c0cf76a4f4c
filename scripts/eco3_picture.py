# Picture of the sector error change in the east strip
#
# klayout -zz -r scripts/eco3_picture.py -rd final=FINAL.def -rd lefs="LEF ..." -rd used=USED.txt
#         -rd nets="NET ..." -rd out=PICTURE.png [-rd width=400] [-rd margin=12]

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


def read_def(path, wanted):
    """Placed components as {name: (master, x, y, orient)} in um, and the listed nets' segments."""
    components = {}
    segments = {name: [] for name in wanted}
    units = 1000.0
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(words[3])
            elif words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS":
                match = placed.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
            elif section == "NETS":
                if words[:1] == ["-"]:
                    net = words[1].replace("\\", "") if words[1].replace("\\", "") in wanted else None
                if net is None:
                    continue
                # A wire runs from point to point on its layer; * repeats the previous value, and
                # a RECT patch is left out
                layer = None
                for token in re.findall(r"(?:ROUTED|NEW)\s+(\w+)|RECT\s*\([^)]*\)|\(([^)]*)\)", line):
                    if token[0]:
                        layer = token[0]
                        last = None
                        continue
                    values = token[1].split()
                    if layer is None or len(values) < 2:
                        continue
                    x = last[0] if values[0] == "*" else float(values[0]) / units
                    y = last[1] if values[1] == "*" else float(values[1]) / units
                    if last is not None and (x, y) != last:
                        segments[net].append((layer, last, (x, y)))
                    last = (x, y)
    return components, segments


sizes = read_sizes(lefs)
with open(used) as handle:
    used_cells = {line.split()[0] for line in handle if line.strip()}
wanted = set(nets.split())
cells, segments = read_def(final, wanted)
print(f"eco3_picture: {len(cells)} components, {len(used_cells)} used spares, "
      f"{sum(len(items) for items in segments.values())} wire segments on {len(wanted)} nets")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("strip")
layers = {"block": layout.layer(1, 0), "cell": layout.layer(2, 0), "spare": layout.layer(3, 0),
          "used": layout.layer(4, 0), "wire": layout.layer(5, 0)}
frame = None
for name, (master, x, y, orient) in cells.items():
    if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in sizes:
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = pya.DBox(x, y, x + cell_width, y + cell_height)
    if master == "ldpc_engine":
        kind = "block"
    elif name in used_cells:
        # Mark a used spare larger than its cell, since it sits under its own wires
        kind = "used"
        box = box.enlarged(0.6, 0.6)
        frame = box if frame is None else frame + box
    elif name.startswith("spare_"):
        kind = "spare"
    else:
        kind = "cell"
    top.shapes(layers[kind]).insert(box)
missing = used_cells - {name for name in cells}
if missing or frame is None:
    raise SystemExit(f"eco3_picture: used spares missing from the layout: {sorted(missing)}")

# Draw each segment of the changed nets as a thin box
half = 0.05
for net, items in segments.items():
    if not items:
        raise SystemExit(f"eco3_picture: net {net} has no wire")
    for layer, (x1, y1), (x2, y2) in items:
        box = pya.DBox(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
        top.shapes(layers["wire"]).insert(box)
        frame = frame + box

pad = float(globals().get("margin", "12"))
area = pya.DBox(frame.left - pad, frame.bottom - pad, frame.right + pad, frame.top + pad)
print(f"eco3_picture: area {area.left:.1f} {area.bottom:.1f} {area.right:.1f} {area.top:.1f} um")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "strip"
styles = {"block": (1, "#d0d0d0"), "cell": (2, "#9aa5b1"), "spare": (3, "#2ca02c"), "wire": (5, "#1f4fd6"),
          "used": (4, "#d62728")}
for kind, (number, color) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(area)
picture_width = int(globals().get("width", "400"))
picture_height = int(picture_width * area.height() / area.width())
view.save_image(out, picture_width, picture_height)
print(f"eco3_picture: wrote {out} at {picture_width} x {picture_height}")
