#!/usr/bin/env python3
import argparse
import os
import re
import sys

# PLAN
UTILIZATION = 54.0
CHANNEL = 11.88
ROW = 0.27
X_GRID = 0.432
BANK_Y_GRID = 2.16
HALO = (2.16, 1.08)
LAYERS = {"bank": "M5", "engine": "M6", "top": "M7"}
SUPPLY_PIN_LAYER = {"bank": "M5", "engine": "M6", "top": "M7"}
CHAINS = {"bank": 2, "engine": 2, "top": 6}
# Least logic channel beside an SRAM, and least strip of rows below the bank's SRAMs.
LOGIC_CHANNEL = 10.8
DESIGNS = {"bank": "trex_bank", "engine": "trex_engine", "top": "trex"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
# DEF orientations by their OpenROAD names.
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def unescape(name):
    return name.replace("\\", "")


# DEF
def parse_def(path):
    text = read_text(path)
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "tracks": {}}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise CheckError(f"{path} is not a DEF file")
    dbu = float(match.group(1))
    design["dbu"] = dbu
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / dbu for value in match.groups())
    for direction, start, count, step, layers in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER ([\w ]+?) ;", text):
        for layer in layers.split():
            design["tracks"].setdefault((layer, direction), []).append((int(start) / dbu, int(step) / dbu, int(count)))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    for statement in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            design["components"][unescape(name)] = {
                "master": master, "status": status, "x": int(x) / dbu, "y": int(y) / dbu, "orient": ORIENT[orient]}
        elif statement.strip():
            found = re.search(r"-\s+(\S+)\s+(\S+)", statement)
            if found:
                design["components"][unescape(found.group(1))] = {"master": found.group(2), "status": "UNPLACED"}

    for statement in section("PINS").split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not found:
            continue
        pin = {"net": unescape(found.group(2)), "layers": re.findall(r"LAYER (\w+)", statement)}
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pin["use"] = (re.search(r"USE (\w+)", statement) or [None, "SIGNAL"])[1]
        if place:
            pin["x"], pin["y"] = int(place.group(2)) / dbu, int(place.group(3)) / dbu
        design["pins"][unescape(found.group(1))] = pin

    for statement in section("NETS").split(";"):
        found = re.search(r"-\s+(\S+)", statement)
        if found:
            design["nets"][unescape(found.group(1))] = [
                (unescape(inst), unescape(term)) for inst, term in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]

    for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section("SPECIALNETS")):
        design["special_layers"].add(layer)
    return design


# LEF
def parse_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            pins[name] = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                if "USE POWER" in pin_body or "USE GROUND" in pin_body:
                    continue
                rects = re.findall(r"LAYER (\w+) ;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
                pins[name][pin] = [(layer, (float(a) + float(c)) / 2, (float(b) + float(d)) / 2) for layer, a, b, c, d in rects]
    return sizes, pins


# SETTINGS
def read_settings(path):
    settings = {}
    for name, value in re.findall(r"^(\w+)\s*\??:?=\s*(.*)$", read_text(path), re.M):
        settings.setdefault(name, value.strip())
    return settings


def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-3


class Checker:
    def __init__(self, level):
        self.level = level
        self.faults = []

    def expect(self, condition, message):
        if not condition:
            self.faults.append(message)
        return condition


def check_settings(checker, settings, flow_dir):
    level = checker.level
    checker.expect(settings.get("CORE_UTILIZATION") == f"{UTILIZATION:g}",
                   f"flow: CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}, the plan's is {UTILIZATION:g}")
    checker.expect(float(settings.get("CHANNEL_WIDTH", "0")) == CHANNEL,
                   f"flow: CHANNEL_WIDTH is {settings.get('CHANNEL_WIDTH')}, the plan's is {CHANNEL}")
    checker.expect(settings.get("MACRO_HALO", "").split() == [f"{HALO[0]}", f"{HALO[1]}"],
                   f"flow: MACRO_HALO is {settings.get('MACRO_HALO')}, the plan's is {HALO[0]} {HALO[1]}")
    checker.expect(settings.get(f"MAX_ROUTING_LAYER_{level}") == LAYERS[level],
                   f"flow: MAX_ROUTING_LAYER_{level} is {settings.get(f'MAX_ROUTING_LAYER_{level}')}, the plan's is {LAYERS[level]}")
    place = read_text(os.path.join(flow_dir, "place.tcl"))
    checker.expect("$::env(MAX_ROUTING_LAYER)" in place and "set_routing_layers" in place,
                   "flow: place.tcl does not set the routing layers from MAX_ROUTING_LAYER")
    pdn = read_text(os.path.join(flow_dir, "pdn.tcl"))
    block = re.search(rf"^  {level} \{{(.*?)^  \}}", pdn, re.S | re.M)
    if checker.expect(block is not None, f"flow: pdn.tcl has no grid for the {level}"):
        pins = re.search(r"define_pdn_grid -name core -pins (\w+)", block.group(1))
        checker.expect(pins is not None and pins.group(1) == SUPPLY_PIN_LAYER[level],
                       f"flow: the {level}'s supply pins are not on {SUPPLY_PIN_LAYER[level]}")
        for layer in re.findall(r"-layer (M\d)", block.group(1)):
            checker.expect(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(LAYERS[level]),
                           f"flow: the {level}'s grid uses {layer}, above {LAYERS[level]}")


def std_cells(design, macros):
    return {name: component for name, component in design["components"].items() if component["master"] not in macros}


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_placement(checker, design, sizes, macros):
    level = checker.level
    lx, ly, ux, uy = design["die"]
    width, height = ux - lx, uy - ly

    # PLACEMENT
    unplaced = [name for name, component in design["components"].items() if component["status"] == "UNPLACED"]
    checker.expect(not unplaced, f"placement: {len(unplaced)} instances are not placed, such as {unplaced[:3]}")
    for name, component in design["components"].items():
        if component["master"] not in sizes:
            raise CheckError(f"no LEF gives the size of {component['master']} ({name})")

    # OUTLINE
    if level != "top":
        checker.expect(on_grid(width, X_GRID), f"outline: width {width:.3f} um is not on the {X_GRID} um grid")
        grid = BANK_Y_GRID if level == "bank" else 2 * ROW
        checker.expect(on_grid(height, grid), f"outline: height {height:.3f} um is not on the {grid} um grid")

    # UTILIZATION
    macro_area = 0.0
    cell_area = 0.0
    for component in design["components"].values():
        size = sizes[component["master"]]
        if component["master"] in macros:
            macro_area += size[0] * size[1]
        else:
            cell_area += size[0] * size[1]
    utilization = 100 * cell_area / (width * height - macro_area)
    print(f"{level}: outline {width:.3f} x {height:.3f} um, cells {cell_area:.0f} um2, "
          f"macros {macro_area:.0f} um2, utilization {utilization:.1f}% placed")
    checker.expect(utilization <= UTILIZATION, f"utilization: {utilization:.1f}% placed, over the plan's {UTILIZATION:g}% before the tree")
    if level != "top":
        # Below 40% the outline is oversized, unless the SRAMs and their logic channels set it.
        floor = {"bank": (4 * 16.72 + 2 * LOGIC_CHANNEL + 2 * X_GRID, 84 + LOGIC_CHANNEL + 4 * ROW),
                 "engine": (33.25 + LOGIC_CHANNEL + 2 * X_GRID, 46.8 + 4 * ROW)}[level]
        at_floor = width <= floor[0] + X_GRID + 1e-3 or height <= floor[1] + BANK_Y_GRID + 1e-3
        checker.expect(utilization >= 40 or at_floor,
                       f"utilization: {utilization:.1f}% placed, so the outline is larger than the logic needs")

    # KEEP-OUTS
    macro_boxes = {name: box(component, sizes) for name, component in design["components"].items() if component["master"] in macros}
    intruders = []
    for name, component in std_cells(design, macros).items():
        cell = box(component, sizes)
        for macro, (mx0, my0, mx1, my1) in macro_boxes.items():
            if (cell[0] < mx1 + HALO[0] - 1e-3 and cell[2] > mx0 - HALO[0] + 1e-3
                    and cell[1] < my1 + HALO[1] - 1e-3 and cell[3] > my0 - HALO[1] + 1e-3):
                intruders.append(f"{name} at {macro}")
    checker.expect(not intruders, f"keep-out: {len(intruders)} cells inside a macro halo, such as {intruders[:3]}")
    for macro, (mx0, my0, mx1, my1) in macro_boxes.items():
        checker.expect(mx0 >= lx - 1e-3 and my0 >= ly - 1e-3 and mx1 <= ux + 1e-3 and my1 <= uy + 1e-3,
                       f"macro: {macro} lies outside the die")
        checker.expect(design["components"][macro]["status"] == "FIXED", f"macro: {macro} is not fixed")
    return macro_boxes


def check_macros(checker, design, sizes, macro_boxes, lef_pins):
    level = checker.level
    lx, ly, ux, uy = design["die"]
    components = design["components"]
    if level == "bank":
        srams = sorted((name for name in macro_boxes if components[name]["master"] == "fakeram_256x128"),
                       key=lambda name: components[name]["x"])
        checker.expect(len(srams) == 4, f"macro: the bank holds {len(srams)} fakeram_256x128, not 4")
        orients = [components[name]["orient"] for name in srams]
        checker.expect(orients == ["MY", "R0", "MY", "R0"], f"macro: SRAM orientations west to east are {orients}, not MY R0 MY R0")
        for name in srams:
            checker.expect(abs(macro_boxes[name][3] - uy) < 5.0, f"macro: {name} does not stand on the north edge")
    elif level == "engine":
        srams = [name for name in macro_boxes if components[name]["master"] == "fakeram7_64x256"]
        if checker.expect(len(srams) == 1, f"macro: the engine holds {len(srams)} fakeram7_64x256, not 1"):
            checker.expect(components[srams[0]]["orient"] == "MY", "macro: the context SRAM is not MY, so its pins miss the logic")
            checker.expect(macro_boxes[srams[0]][0] - lx < 1.0, "macro: the context SRAM is not on the west edge")
    else:
        banks = sorted(name for name in macro_boxes if components[name]["master"] == "trex_bank")
        engines = [name for name in macro_boxes if components[name]["master"] == "trex_engine"]
        checker.expect(len(banks) == 4, f"macro: the top holds {len(banks)} banks, not 4")
        checker.expect(len(engines) == 1, f"macro: the top holds {len(engines)} engines, not 1")
        if len(banks) != 4 or len(engines) != 1:
            return
        # Bank k by name order: 0 north-west, 1 north-east, 2 south-west, 3 south-east.
        engine = engines[0]
        places = dict(zip(banks, [("R0", "west", "north"), ("MY", "east", "north"),
                                  ("MX", "west", "south"), ("R180", "east", "south")]))
        boxes = [macro_boxes[bank] for bank in banks]
        middle_x = (boxes[0][2] + boxes[1][0]) / 2
        middle_y = (boxes[2][3] + boxes[0][1]) / 2
        for bank, (orient, side_x, side_y) in places.items():
            x0, y0, x1, y1 = macro_boxes[bank]
            checker.expect(components[bank]["orient"] == orient, f"macro: {bank} is {components[bank]['orient']}, not {orient}")
            checker.expect((x1 < middle_x) == (side_x == "west") and (y1 < middle_y) == (side_y == "south"),
                           f"macro: {bank} is not in the {side_y}-{side_x} place")
        gaps = {
            "vertical": boxes[1][0] - boxes[0][2],
            "horizontal": boxes[0][1] - boxes[2][3],
            "engine": boxes[2][0] - macro_boxes[engine][2],
        }
        for name, gap in gaps.items():
            checker.expect(0 < gap <= CHANNEL + 1e-3, f"channel: the {name} channel is {gap:.3f} um, over {CHANNEL}")
        checker.expect(components[engine]["orient"] == "R0", f"macro: {engine} is {components[engine]['orient']}, not R0")
        checker.expect(macro_boxes[engine][2] < boxes[0][0], "macro: the engine is not west of the banks")

        # One pin placement for all four banks: every partition pin lands on the top's tracks.
        for bank in banks + [engine]:
            x0, y0, x1, y1 = macro_boxes[bank]
            master = components[bank]["master"]
            width, height = sizes[master]
            off = []
            for pin, shapes in lef_pins.get(master, {}).items():
                for layer, px, py in shapes:
                    orient = components[bank]["orient"]
                    tx = x0 + (width - px if orient in ("MY", "R180") else px)
                    ty = y0 + (height - py if orient in ("MX", "R180") else py)
                    coordinate, direction = (ty, "Y") if layer in ("M4", "M6") else (tx, "X")
                    grids = design["tracks"].get((layer, direction), [])
                    if not any(on_grid(coordinate - start, step) for start, step, _ in grids):
                        off.append(f"{pin} ({coordinate:.3f})")
            checker.expect(not off, f"pins: {len(off)} pins of {bank} miss the top's tracks, such as {off[:3]}")


def check_pins(checker, design):
    level = checker.level
    lx, ly, ux, uy = design["die"]
    width, height = ux - lx, uy - ly

    def side(pin):
        distances = {"west": pin["x"] - lx, "east": ux - pin["x"], "south": pin["y"] - ly, "north": uy - pin["y"]}
        return min(distances, key=distances.get)

    rules = {
        "bank": [
            (r"clk|fill_.*|evt_.*|cfg_.*", "east", {"M4"}, lambda p: p["y"] - ly < 0.4 * height),
            (r"req_.*|rsp_.*|rst_n|scan_.*", "south", {"M5"}, lambda p: ux - p["x"] < 0.4 * width),
        ],
        "engine": [
            (r".*", "east", {"M4"}, lambda p: True),
        ],
        "top": [
            (r"hit.*", "north", {"M5", "M7"}, lambda p: True),
            (r"trk_in_.*", "west", {"M4", "M6"}, lambda p: True),
            (r"res_out_.*", "east", {"M4", "M6"}, lambda p: True),
            (r"clk", "south", {"M5", "M7"}, lambda p: p["x"] - lx < 0.1 * width),
            (r"scan_.*", "south", {"M5", "M7"}, lambda p: True),
            (r"rst_n", "west", {"M4", "M6"}, lambda p: p["y"] - ly < 0.2 * height),
        ],
    }[level]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            checker.expect(set(pin["layers"]) <= {SUPPLY_PIN_LAYER[level]},
                           f"pins: supply pin {name} is on {sorted(set(pin['layers']))}, not {SUPPLY_PIN_LAYER[level]}")
            continue
        if "x" not in pin:
            checker.expect(False, f"pins: {name} is not placed")
            continue
        for pattern, edge, layers, where in rules:
            if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name)):
                checker.expect(side(pin) == edge, f"pins: {name} is on the {side(pin)} edge, not the {edge}")
                checker.expect(set(pin["layers"]) <= layers, f"pins: {name} is on {pin['layers']}, not {sorted(layers)}")
                checker.expect(where(pin), f"pins: {name} at ({pin['x']:.2f}, {pin['y']:.2f}) is outside its stretch of the {edge} edge")
                break
        else:
            checker.expect(False, f"pins: {name} has no place in the plan")


def check_layers(checker, design):
    top = LAYER_ORDER.index(LAYERS[checker.level])
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            checker.expect(LAYER_ORDER.index(layer) <= top, f"layers: pin {name} is on {layer}, above {LAYERS[checker.level]}")
    for layer in design["special_layers"]:
        checker.expect(layer not in LAYER_ORDER or LAYER_ORDER.index(layer) <= top,
                       f"layers: the power grid uses {layer}, above {LAYERS[checker.level]}")


def check_scan(checker, design, macros):
    components = design["components"]
    pin_of = {}
    for net, terms in design["nets"].items():
        for inst, term in terms:
            pin_of[(inst, term)] = net
    plain = [name for name, component in components.items() if re.match(r"DFF", component["master"])]
    checker.expect(not plain, f"scan: {len(plain)} flops have no scan twin, such as {plain[:3]}")

    def next_hop(net, chain):
        # Repair may buffer a chain net, so the search passes buffers and inverters.
        frontier = [net]
        for _ in range(8):
            following = []
            for current in frontier:
                terms = design["nets"].get(current, [])
                if ("PIN", f"scan_out[{chain}]") in terms:
                    return "end", None
                for inst, term in terms:
                    master = components.get(inst, {}).get("master", "")
                    if master.startswith("SDF") and term == "SI":
                        return "flop", (inst, "QN")
                    if master.startswith("DLL") and term == "D":
                        return "latch", (inst, "Q")
                    if master in macros and term.startswith("scan_in["):
                        return "partition", (inst, term.replace("scan_in", "scan_out"))
                    if re.match(r"(BUF|INV|HB)", master) and term == "A" and (inst, "Y") in pin_of:
                        following.append(pin_of[(inst, "Y")])
            frontier = following
        return None, None

    on_chain = set()
    for chain in range(CHAINS[checker.level]):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        if not checker.expect(net is not None, f"scan: no port scan_in[{chain}]"):
            continue
        flops = 0
        kind = None
        leaving = None
        while len(on_chain) <= len(components):
            kind, step = next_hop(net, chain)
            # A chain that leaves a partition must pass a lockup latch before its next flop
            # or another partition; it may go straight back into the one it left.
            reentry = kind == "partition" and step[0] == leaving
            checker.expect(leaving is None or kind in ("latch", "end") or reentry,
                           f"scan: chain {chain} leaves {leaving} without a lockup latch")
            leaving = step[0] if kind == "partition" else None
            if kind in (None, "end") or step not in pin_of:
                break
            if kind == "flop":
                if step[0] in on_chain:
                    break
                on_chain.add(step[0])
                flops += 1
            net = pin_of[step]
        checker.expect(kind == "end", f"scan: chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        print(f"{checker.level}: scan chain {chain} holds {flops} flops")
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    checker.expect(scan_flops <= on_chain, f"scan: {len(scan_flops - on_chain)} scan flops are on no chain")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and the flow settings to the floorplan and scan plan.")
    parser.add_argument("level", choices=sorted(DESIGNS))
    parser.add_argument("--def", dest="def_file", help="placed DEF, by default build/pnr-LEVEL/4_place.def; a top takes its partitions from beside its folder")
    options = parser.parse_args()
    level = options.level
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    checker = Checker(level)
    try:
        platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
        lefs = [os.path.join(platform, "lef", name) for name in (
            "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "fakeram_256x128.lef", "fakeram7_64x256.lef")]
        def_file = options.def_file or f"build/pnr-{level}/4_place.def"
        if level == "top":
            views = os.path.dirname(os.path.dirname(def_file))
            lefs += [os.path.join(views, "pnr-bank", "trex_bank.lef"), os.path.join(views, "pnr-engine", "trex_engine.lef")]
        sizes, lef_pins = parse_lef_sizes(lefs)
        macros = {"fakeram_256x128", "fakeram7_64x256", "trex_bank", "trex_engine"}
        settings = read_settings("flow/flow.mk")
        design = parse_def(def_file)
        check_settings(checker, settings, "flow")
        macro_boxes = check_placement(checker, design, sizes, macros)
        check_macros(checker, design, sizes, macro_boxes, lef_pins)
        check_pins(checker, design)
        check_layers(checker, design)
        check_scan(checker, design, macros)
    except CheckError as error:
        print(f"{level}: FAIL {error}")
        return 1
    for fault in checker.faults:
        print(f"{level}: FAIL {fault}")
    print(f"{level}: {'FAIL' if checker.faults else 'PASS'} floorplan check, {len(checker.faults)} faults")
    return 1 if checker.faults else 0


if __name__ == "__main__":
    sys.exit(main())
