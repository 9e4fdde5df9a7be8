# Picture of a level with its spare clusters marked, for the release 1.3 record.
#   klayout -zz -r flow/spare_map.py -rd layout_def=DEF -rd spares=CSV -rd out=PNG
# Draws the die, the macros (SRAMs, partitions) and every standard cell from the DEF's
# components, with sizes from the LEFs given in -rd lefs, and a ring round each spare
# cluster of spares.csv (flow/spare.tcl). Fill, decap and tap cells are left out.
import csv
import re

import pya

layout_def = globals()["layout_def"]
spares = globals()["spares"]
out = globals()["out"]
lefs = globals()["lefs"].split()


def fail(message):
    print(f"spare_map: FAIL {message}")
    raise SystemExit(1)


sizes = {}
for path in lefs:
    text = open(path).read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
        kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
        if size and kind:
            sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))
if not sizes:
    fail(f"no MACRO in {lefs}")

text = open(layout_def).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(v) / units for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not components:
    fail(f"{layout_def} has no COMPONENTS")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("MAP")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "cell", "spare"], start=1)}


def box(x0, y0, x1, y1):
    return pya.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000))


top.shapes(layers["die"]).insert(box(*die))
cells = 0
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components.group(1), re.M):
    if re.match(r"(FILLER|DECAP|TAPCELL)", master):
        continue
    if master not in sizes:
        fail(f"no LEF gives the size of {master}")
    width, height, kind = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x) / units, int(y) / units
    if kind == "BLOCK":
        top.shapes(layers["macro"]).insert(box(x, y, x + width, y + height))
    elif not name.startswith("spare_"):
        top.shapes(layers["cell"]).insert(box(x, y, x + width, y + height))
        cells += 1

clusters = {}
with open(spares) as handle:
    for row in csv.DictReader(handle):
        clusters.setdefault(row["cluster"], []).append((float(row["x_um"]), float(row["y_um"])))
if not clusters:
    fail(f"{spares} lists no spare")
# A ring 3 um wide round each cluster, at least 8 um across, so that it shows at any scale.
for places in clusters.values():
    xs = [p[0] for p in places]
    ys = [p[1] for p in places]
    cx, cy = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
    half = max(4.0, (max(xs) - min(xs)) / 2 + 1.5, (max(ys) - min(ys)) / 2 + 1.5)
    outer = pya.Region(box(cx - half - 3, cy - half - 3, cx + half + 3, cy + half + 3))
    inner = pya.Region(box(cx - half, cy - half, cx + half, cy + half))
    top.shapes(layers["spare"]).insert(outer - inner)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
colors = {"die": 0x000000, "macro": 0x9fb4d0, "cell": 0xb0b0b0, "spare": 0xe0102a}
for name, layer in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = colors[name]
    node.frame_color = colors[name]
    node.dither_pattern = 1 if name == "die" else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
width = 1200
height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(out, width, height)
print(f"spare_map: {cells} cells, {len(clusters)} clusters, written to {out}")
