import csv
import os
import re

import pya

layout_def = globals()["layout_def"]
before_def = globals()["before"]
spares = globals()["spares"]
out = globals()["out"]
zoom = globals()["zoom"]
lefs = globals()["lefs"].split()


def fail(message):
    print(f"change_map: FAIL {message}")
    raise SystemExit(1)


for path in [layout_def, before_def, spares] + lefs:
    if not os.path.isfile(path):
        fail(f"no file {path}")

# CELL SIZES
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


# DEF READING
def read_nets(path, text):
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no NETS")
    records = {}
    for record in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        words = record.split()
        records[words[0]] = " ".join(words[1:])
    return records


def connections(record):
    return frozenset(re.findall(r"\( (\S+) (\S+) \)", record.split(" + ", 1)[0]))


# Statements are split at NEW, and a point written with * takes the value of the point before.
# A RECT patch is relative to the point before it, and VIRTUAL moves without a wire.
def wiring(record):
    segments, patches, vias = set(), set(), set()
    routing = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*)", record)
    if not routing:
        return segments, patches, vias
    text = re.split(r" \+ (?!ROUTED|FIXED|COVER|NOSHIELD)|;", routing.group(1))[0]
    for statement in re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", text):
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", statement)
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        mode = "wire"
        skip = False
        for token in tokens[1:]:
            if skip:
                skip = False
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                skip = True
            elif token in ("RECT", "VIRTUAL"):
                mode = token
            elif token == "TAPER":
                pass
            elif token.startswith("("):
                values = token.strip("() ").split()
                if mode == "RECT":
                    dx0, dy0, dx1, dy1 = (int(v) for v in values)
                    patches.add((layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
                else:
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if last and mode == "wire":
                        segments.add((layer,) + min(last, (x, y)) + max(last, (x, y)))
                    last = (x, y)
                mode = "wire"
            else:
                vias.add((token,) + last)
    return segments, patches, vias


text = open(layout_def).read()
before_text = open(before_def).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
nets = read_nets(layout_def, text)
before_nets = read_nets(before_def, before_text)

# CHANGED NETS
# A net differs when its connections or its wires, vias and patches differ. Only nets whose
# text differs are parsed, to keep the run short.
changed = []
for name in sorted(set(nets) | set(before_nets)):
    new = nets.get(name, "")
    old = before_nets.get(name, "")
    if new == old:
        continue
    if connections(new) != connections(old) or wiring(new) != wiring(old):
        changed.append(name)
if not changed:
    fail(f"no net differs between {before_def} and {layout_def}")
print(f"change_map: {len(changed)} nets differ: {' '.join(changed)}")

# LAYOUT
layout = pya.Layout()
layout.dbu = 1 / units
top = layout.create_cell("CHANGES")


def span(box):
    area = box.to_dtype(layout.dbu)
    return f"x {area.left:.1f} to {area.right:.1f} um, y {area.bottom:.1f} to {area.top:.1f} um"


link_colors = [0xe8001c, 0xe000d0, 0xff8800, 0x00b4d8]
styles = {
    "die": (0x000000, 0x000000, 1, 1),
    "macro": (0xdfe6ef, 0xb9c6d8, 0, 1),
    "cell": (0xe4e4e4, 0xd0d0d0, 0, 1),
    "spare": (0xb8e4b8, 0x4c9a4c, 0, 1),
    "removed": (0x2f63c8, 0x2f63c8, 0, 2),
}
for link, color in enumerate(link_colors):
    styles[f"link{link}"] = (color, color, 0, 3)
styles["other"] = (0x7a00ff, 0x7a00ff, 0, 3)
styles["ring"] = (0x00a000, 0x00a000, 1, 3)
layers = {name: layout.layer(number, 0) for number, name in enumerate(styles, start=1)}
top.shapes(layers["die"]).insert(pya.Box(*die))

# Placement
hit_spares = set()
with open(spares) as handle:
    for row in csv.DictReader(handle):
        if re.fullmatch(r"hit\d+", row["cluster"]):
            hit_spares.add(row["cell"])
if not hit_spares:
    fail(f"{spares} lists no spare of a hit cluster")
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not components:
    fail(f"{layout_def} has no COMPONENTS")
cluster_box = pya.Box()
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components.group(1), re.M):
    if re.match(r"(FILLER|DECAP|TAPCELL)", master):
        continue
    if master not in sizes:
        fail(f"no LEF gives the size of {master}")
    width, height, kind = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    shape = pya.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    if kind == "BLOCK":
        top.shapes(layers["macro"]).insert(shape)
    elif name in hit_spares:
        top.shapes(layers["spare"]).insert(shape)
        cluster_box += shape
    else:
        top.shapes(layers["cell"]).insert(shape)
if cluster_box.empty():
    fail(f"no spare of a hit cluster is placed in {layout_def}")

# Changed wiring
ports = set()
counts = {"wires": 0, "vias": 0, "removed": 0, "other": 0}
for name in changed:
    record = nets.get(name) or before_nets[name]
    link = re.search(r"hit(\d)_", f"{name} {record.split(' + ', 1)[0]}")
    if link and int(link.group(1)) < len(link_colors):
        layer = layers[f"link{link.group(1)}"]
    else:
        layer = layers["other"]
        counts["other"] += 1
    ports |= {pin for cell, pin in connections(record) if cell == "PIN"}
    segments, patches, vias = wiring(nets.get(name, ""))
    old_segments, _, old_vias = wiring(before_nets.get(name, ""))
    for _, x0, y0, x1, y1 in old_segments - segments:
        top.shapes(layers["removed"]).insert(pya.Edge(x0, y0, x1, y1))
    for _, x, y in old_vias - vias:
        top.shapes(layers["removed"]).insert(pya.Box(x - 9, y - 9, x + 9, y + 9))
    for _, x0, y0, x1, y1 in segments:
        top.shapes(layer).insert(pya.Edge(x0, y0, x1, y1))
    for _, x0, y0, x1, y1 in patches:
        top.shapes(layer).insert(pya.Box(x0, y0, x1, y1))
    for _, x, y in vias:
        top.shapes(layer).insert(pya.Box(x - 12, y - 12, x + 12, y + 12))
    counts["wires"] += len(segments)
    counts["vias"] += len(vias)
    counts["removed"] += len(old_segments - segments) + len(old_vias - vias)
print(f"change_map: release 1.4 wiring of {counts['wires']} segments and {counts['vias']} vias, "
      f"{counts['removed']} segments and vias of release 1.3 removed")

# Rings
pin_box = pya.Box()
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
if ports and not pins:
    fail(f"{layout_def} has no PINS")
for port in ports:
    place = re.search(rf"^\s*- {re.escape(port)} \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins.group(1), re.S | re.M)
    if not place:
        fail(f"port {port} is not placed in {layout_def}")
    pin_box += pya.Point(int(place.group(1)), int(place.group(2)))
margin = int(3 * units)
top.shapes(layers["ring"]).insert(cluster_box.enlarged(margin, margin))
if not pin_box.empty():
    top.shapes(layers["ring"]).insert(pin_box.enlarged(margin, margin))
print(f"change_map: hit clusters at {span(cluster_box)}, {len(ports)} ports at {span(pin_box)}")

# DRAWING
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, (fill, frame, dither, width) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


def picture(window, height):
    width = round(height * window.width() / window.height())
    view.zoom_box(window.to_dtype(layout.dbu))
    return view.get_image(width, height)


def legend(image, lines):
    canvas = pya.QImage(image.width(), image.height() + 26 * len(lines) + 12, pya.QImage.Format_RGB32)
    canvas.fill(0xffffffff)
    painter = pya.QPainter(canvas)
    painter.drawImage(0, 0, image)
    font = painter.font
    font.setPixelSize(16)
    painter.setFont(font)
    for row, parts in enumerate(lines):
        x = 10
        y = image.height() + 10 + 26 * row
        for color, label in parts:
            if color is not None:
                painter.fillRect(x, y + 4, 24, 12, pya.QColor(color | 0xff000000))
                x += 30
            painter.setPen(pya.QColor(0, 0, 0))
            painter.drawText(x, y + 16, label)
            x += painter.fontMetrics().horizontalAdvance(label) + 18
    painter.end()
    return canvas


links = [(color, f"link {link}") for link, color in enumerate(link_colors)]
if counts["other"]:
    links.append((styles["other"][0], "no link"))
key = [
    [(None, f"Release 1.4 against release 1.3: {len(changed)} nets differ, new wiring by link:")] + links,
    [(styles["removed"][0], "release 1.3 wiring removed"), (styles["spare"][0], "spare cells of hit0..hit3"),
     (styles["ring"][0], f"rings: hit clusters, ports {' '.join(sorted(ports))}")],
]

whole = pya.Box(*die).enlarged(margin * 2, margin * 2)
if not legend(picture(whole, 960), key).save(out):
    fail(f"cannot write {out}")

# Zoom: the stretch from the ports to the clusters, and the clusters alone, side by side.
stretch = cluster_box + pin_box
for name in ["removed", "other"] + [f"link{link}" for link in range(len(link_colors))]:
    for shape in top.shapes(layers[name]).each():
        stretch += shape.bbox()
stretch = stretch.enlarged(margin * 2, margin * 2)
close = cluster_box.enlarged(margin // 5, margin // 5)
left = picture(stretch, 900)
right = picture(close, 900)
panels = pya.QImage(left.width() + right.width() + 20, 900, pya.QImage.Format_RGB32)
panels.fill(0xffffffff)
painter = pya.QPainter(panels)
painter.drawImage(0, 0, left)
painter.drawImage(left.width() + 20, 0, right)
painter.end()
windows = [(None, f"Left {span(stretch)}, right {span(close)}")]
if not legend(panels, [windows] + key).save(zoom):
    fail(f"cannot write {zoom}")
print(f"change_map: written to {out} and {zoom}")
