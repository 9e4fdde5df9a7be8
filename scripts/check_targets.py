#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PLATFORM = Path("/opt/orfs/flow/platforms/asap7/lef")
TECH_LEF = PLATFORM / "asap7_tech_1x_201209.lef"
CELL_LEFS = [PLATFORM / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ["R", "L", "SL"]]
MACRO_LEFS = [PLATFORM / "fakeram_256x128.lef", PLATFORM / "fakeram7_64x256.lef"]
PARTITION_LEFS = ["pnr-bank/trex_bank.lef", "pnr-engine/trex_engine.lef"]
PARTITIONS = {"trex_bank", "trex_engine"}
LEVELS = ["bank", "engine", "top"]

# The plan's routing layers, the highest metal of each level.
TOP_LAYER = {"bank": 5, "engine": 6, "top": 7}

# Utilization band of a routed partition. The specification gives 54%, the upper edge.
# Under 50% the partition is larger than its logic needs, which widens the die and
# lengthens the top's wires and clock tree.
UTILIZATION_TARGET = 54.0

# The open items of the bench and sign-off, where the project's rows are named targets:...
# An earlier release's layouts are judged against the items that were open at that release,
# committed with its record (runs/pending-RELEASE), with --pending.
PENDING = Path("tb/pending")


def cannot(message):
    print(f"targets: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        cannot(f"cannot read {path}: {error.strerror}")
    if not text.strip():
        cannot(f"{path} is empty")
    return text


# LEF
def lef_macros(paths):
    """{name: (class, width, height)} of every MACRO."""
    macros = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", read(path), re.S | re.M):
            kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", body, re.M)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if not kind or not size:
                cannot(f"{path}: {name} has no CLASS or SIZE")
            macros[name] = (kind.group(1), float(size.group(1)), float(size.group(2)))
    if not macros:
        cannot(f"no MACRO in {' '.join(map(str, paths))}")
    return macros


def lef_vias(path):
    """{via: [layers]} of the fixed vias."""
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1", read(path), re.S | re.M):
        vias[name] = re.findall(r"^\s*LAYER (\S+) ;", body, re.M)
    if not vias:
        cannot(f"{path} defines no VIA")
    return vias


# DEF
def parse_def(path):
    text = read(path)

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not found:
            cannot(f"{path} has no {name} section")
        return found.group(1)

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        cannot(f"{path} has no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())

    components = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section("COMPONENTS"), re.M):
        components.append((name, master, int(x) / scale, int(y) / scale, orient))
    if not components:
        cannot(f"{path}: no placed component")

    vias = {name: re.findall(r"(?:LAYERS|RECT) (\S+)", body) for name, body in
            re.findall(r"^\s*- (\S+)(.*?);", section("VIAS"), re.M)} if re.search(r"^VIAS ", text, re.M) else {}
    return {"die": (x1 - x0) * (y1 - y0), "box": (x0, y0, x1, y1), "components": components, "vias": vias,
            "pins": section("PINS"), "nets": section("NETS"), "special": section("SPECIALNETS")}


def is_fill(master):
    return master.startswith("FILLER") or master.startswith("DECAP")


# UTILIZATION
def utilization(level, design, cells, macros):
    cell_area = 0.0
    blocked = 0.0
    for _, master, *_ in design["components"]:
        if master in cells:
            kind, width, height = cells[master]
            if not is_fill(master):
                cell_area += width * height
        elif master in macros:
            blocked += macros[master][1] * macros[master][2]
        else:
            cannot(f"{level}: no LEF gives the size of {master}")
    free = design["die"] - blocked
    return 100 * cell_area / free, cell_area, free


# CHANNELS
def partition_boxes(design, macros):
    boxes = {}
    for name, master, x, y, orient in design["components"]:
        if master in PARTITIONS:
            _, width, height = macros[master]
            if orient in {"E", "W", "FE", "FW"}:
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height)
    return boxes


def channels(boxes):
    """(a, b, axis, width) for every pair of partitions that face each other with nothing between."""
    found = []
    names = sorted(boxes)
    for a in names:
        for b in names:
            if a == b:
                continue
            ax0, ay0, ax1, ay1 = boxes[a]
            bx0, by0, bx1, by1 = boxes[b]
            if bx0 >= ax1 and min(ay1, by1) > max(ay0, by0):
                low, high = max(ay0, by0), min(ay1, by1)
                between = [c for c in names if c not in (a, b) and boxes[c][0] < bx0 and boxes[c][2] > ax1
                           and min(boxes[c][3], high) > max(boxes[c][1], low)]
                if not between:
                    found.append((a, b, "x", bx0 - ax1))
            if by0 >= ay1 and min(ax1, bx1) > max(ax0, bx0):
                low, high = max(ax0, bx0), min(ax1, bx1)
                between = [c for c in names if c not in (a, b) and boxes[c][1] < by0 and boxes[c][3] > ay1
                           and min(boxes[c][2], high) > max(boxes[c][0], low)]
                if not between:
                    found.append((a, b, "y", by0 - ay1))
    return found


def overlaps(boxes):
    names = sorted(boxes)
    return [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
            if min(boxes[a][2], boxes[b][2]) > max(boxes[a][0], boxes[b][0])
            and min(boxes[a][3], boxes[b][3]) > max(boxes[a][1], boxes[b][1])]


# LAYERS
def metal(layer):
    found = re.fullmatch(r"[MV](\d+)", layer)
    if not found:
        return 10 if layer == "Pad" else None
    return int(found.group(1)) + (1 if layer.startswith("V") else 0)


def used_layers(design, tech_vias):
    """{layer: count} of wires, vias and pin shapes."""
    counts = {}

    def add(layer):
        counts[layer] = counts.get(layer, 0) + 1

    vias = {**tech_vias, **design["vias"]}
    for text in (design["nets"], design["special"]):
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) (\S+)", text):
            add(layer)
        for name in re.findall(r"\) ([A-Za-z]\w*)", text):
            if name in vias:
                for layer in vias[name]:
                    add(layer)
    for layer in re.findall(r"\+ LAYER (\S+)", design["pins"]):
        add(layer)
    return counts


def main():
    parser = argparse.ArgumentParser(description="Utilization, channels, SLVT share and routing layers of the routed levels")
    parser.add_argument("--utilization", type=float, nargs=2, default=[50.0, UTILIZATION_TARGET], metavar=("LOW", "HIGH"))
    parser.add_argument("--channel", type=float, default=11.88, help="widest channel between partitions (um)")
    parser.add_argument("--slvt", type=float, default=25.0, help="highest SLVT share of cells (%%)")
    parser.add_argument("--top-layer", action="append", default=[], metavar="LEVEL=LAYER",
                        help="highest metal of a level, as bank=M5")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--layouts", default="build", help="folder of the pnr-LEVEL folders, build by default")
    parser.add_argument("--pending", type=Path, default=PENDING, help="list of open items, tb/pending by default")
    arguments = parser.parse_args()

    top_layer = dict(TOP_LAYER)
    for item in arguments.top_layer:
        level, _, layer = item.partition("=")
        if level not in top_layer or metal(layer) is None:
            cannot(f"--top-layer {item} names no level and metal")
        top_layer[level] = metal(layer)
    defs = {level: Path(arguments.layouts) / f"pnr-{level}" / "6_final.def" for level in LEVELS}
    for item in arguments.defs:
        level, _, path = item.partition("=")
        if level not in defs:
            cannot(f"--def {item} names no level")
        defs[level] = Path(path)

    cells = lef_macros(CELL_LEFS)
    macros = lef_macros(MACRO_LEFS + [Path(arguments.layouts) / lef for lef in PARTITION_LEFS])
    tech_vias = lef_vias(TECH_LEF)
    designs = {level: parse_def(path) for level, path in defs.items()}
    misses = []

    # OPEN ITEMS
    # A miss that tb/pending lists as targets:CHECK:LEVEL (or targets:CHECK) is printed as
    # open and does not fail the check; a row whose target is met fails it, so that the list
    # holds only what is still open.
    pending = set()
    listed = arguments.pending
    if not listed.is_file():
        cannot(f"cannot read the list of open items {listed}")
    # An empty list is a list with nothing open, so it is read without read()'s check.
    for line in listed.read_text().splitlines():
        key = line.split(maxsplit=1)[0] if line.strip() else ""
        if key.startswith("targets:"):
            pending.add(key)
    opens = []
    seen = set()

    def expect(condition, key, message, level=None):
        name = f"targets:{key}:{level}" if level else f"targets:{key}"
        seen.add(name)
        if condition:
            return
        if name in pending:
            opens.append(name)
            print(f"targets: OPEN {key} {message} ({listed}, {name})")
        else:
            misses.append(f"{key} {message}")
            print(f"targets: MISS {key} {message}")

    # UTILIZATION
    # The top holds only channels and strips around the partitions, so its figure is reported
    # and not held to the band.
    low, high = arguments.utilization
    print(f"utilization: standard cells with buffers, tree and taps, over the outline less SRAMs "
          f"(target {UTILIZATION_TARGET:g}%, band {low:g} to {high:g}%)")
    for level in LEVELS:
        share, cell_area, free = utilization(level, designs[level], cells, macros)
        print(f"  {level:7} {cell_area:9.1f} um2 over {free:9.1f} um2  {share:5.1f}%")
        if level != "top":
            why = "the outline is larger than its logic needs" if share < low else "the cells are over the specification's utilization"
            expect(low <= share <= high, "utilization",
                   f"{level} routed at {share:.1f}% against the band of {low:g} to {high:g}%: {why}", level)

    # CHANNELS
    boxes = partition_boxes(designs["top"], macros)
    if len(boxes) != 5:
        cannot(f"top: {len(boxes)} partitions placed, not 5")
    print(f"channels between partitions (at most {arguments.channel:g} um)")
    for a, b in overlaps(boxes):
        expect(False, "channels", f"{a} overlaps {b}")
    facing = channels(boxes)
    if not facing:
        cannot("top: no two partitions face each other")
    for a, b, axis, width in sorted(facing):
        print(f"  {a:9} {b:9} along {axis}  {width:7.3f} um")
        expect(width <= arguments.channel + 5e-4, "channels",
               f"{width:.3f} um between {a} and {b} against {arguments.channel:g}")

    # SLVT
    print(f"SLVT share of cells, fill and decap left out (at most {arguments.slvt:g}%)")
    for level in LEVELS:
        masters = [master for _, master, *_ in designs[level]["components"] if master in cells and not is_fill(master)]
        slvt = sum(1 for master in masters if master.endswith("_SL"))
        share = 100 * slvt / len(masters)
        print(f"  {level:7} {slvt:6} of {len(masters):6}  {share:5.1f}%")
        expect(share <= arguments.slvt, "slvt", f"{level} has {share:.1f}% SLVT cells against {arguments.slvt:g}%")

    # LAYERS
    print("routing layers: wires, vias and pins of every net")
    for level in LEVELS:
        counts = used_layers(designs[level], tech_vias)
        unknown = sorted(layer for layer in counts if metal(layer) is None)
        if unknown:
            cannot(f"{level}: unknown layers {unknown}")
        if not counts:
            cannot(f"{level}: no routed wire")
        highest = max(metal(layer) for layer in counts)
        over = sorted((layer for layer in counts if metal(layer) > top_layer[level]), key=metal)
        print(f"  {level:7} M1 to M{highest}, limit M{top_layer[level]}")
        expect(not over, "layers",
               f"{level} uses {', '.join(f'{layer} ({counts[layer]})' for layer in over)} above M{top_layer[level]}")

    for name in sorted(pending - set(opens)):
        where = "is met" if name in seen else "names no target of this check"
        misses.append(f"{name} {where}")
        print(f"targets: MISS {listed} row {name} {where}; remove it")
    if misses:
        print(f"targets: FAIL {len(misses)} over a limit")
        sys.exit(1)
    if opens:
        print(f"targets: OPEN {len(opens)} listed in {listed}, the rest pass")
        return
    print("targets: PASS")


if __name__ == "__main__":
    main()
