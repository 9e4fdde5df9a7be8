#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree

import pya

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
# M1 and V0 are metal and via masks here, so a metal-only change may rewire on them. LIG and
# LISD, the local interconnect under V0, belong to the cells and are base layers, as are the
# wells, fins, gate, gate cut, active, implants, SDT, threshold layers and the boundary.
METAL = re.compile(r"M[1-9]$")
VIA = re.compile(r"V[0-9]$")


def fail(message):
    print(f"MASKS FAIL: {message}")
    sys.exit(1)


# LAYER NAMES
# The technology file names the routing layers (its LEF/DEF map) and points to the layer
# properties, which name every layer of the kit. The properties' names win, so that a layer
# reads the same in the viewer and here.
def layer_names(lyt):
    technology = pya.Technology()
    try:
        technology.load(lyt)
    except RuntimeError as error:
        fail(f"cannot read the layer map {lyt}: {error}")
    options = technology.load_layout_options
    config = options.lefdef_config
    mapping = config.layer_map
    names = {}
    for line in mapping.to_string().splitlines():
        found = re.fullmatch(r"\s*(\S+) : (\d+)/(\d+)\s*", line)
        if found:
            names[(int(found.group(2)), int(found.group(3)))] = found.group(1)

    properties = os.path.join(os.path.dirname(os.path.abspath(lyt)), technology.layer_properties_file)
    try:
        tree = xml.etree.ElementTree.parse(properties)
    except (OSError, xml.etree.ElementTree.ParseError) as error:
        fail(f"cannot read the layer properties {properties}: {error}")
    for node in tree.iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)@\d+", node.findtext("source", ""))
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name") or "").strip()
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    if not names:
        fail(f"{lyt} names no layer")
    return names


def class_of(name):
    word = name.split()[0].split(".")[0]
    if METAL.match(word):
        return "metal"
    if VIA.match(word):
        return "via"
    return "base"


# A datatype that the map does not name, such as metal fill, takes the class of its layer
# number when every named datatype of that number agrees on it. A number that the map does
# not know at all stays unknown and fails if it differs.
def classify(key, names):
    if key in names:
        return names[key], class_of(names[key])
    siblings = {datatype: name for (layer, datatype), name in names.items() if layer == key[0]}
    classes = {class_of(name) for name in siblings.values()}
    if len(classes) == 1:
        word = siblings[min(siblings)].split()[0].split(".")[0]
        return f"{word} datatype {key[1]}", classes.pop()
    return "unnamed", "unknown"


# LAYOUTS
def read(path, top_name):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if layout.cell(top_name) is None:
        fail(f"{path} has no cell {top_name}")
    return layout


# DIFFERENCES
# KLayout's layout comparison pairs the cells of the two files by name and lists, for every
# cell, the instances and the shapes of each layer that one side holds and the other lacks.
# It runs in C++ and stays quiet where the two agree, which is nearly everywhere.
class Differences:
    def __init__(self, old, new, top):
        self.old_only = collections.defaultdict(list)
        self.new_only = collections.defaultdict(list)
        self.shapes = collections.defaultdict(pya.Region)
        self.cell = None
        self.layer = None

        diff = pya.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_instance_in_a_only = lambda array, _: self.old_only[self.cell].append(array.dup())
        diff.on_instance_in_b_only = lambda array, _: self.new_only[self.cell].append(array.dup())
        for kind in ("polygon", "box", "path"):
            for side in ("a", "b"):
                setattr(diff, f"on_{kind}_in_{side}_only", self.shape)
        # Texts, properties and layer names make no mask.
        flags = (pya.LayoutDiff.Verbose | pya.LayoutDiff.BoxesAsPolygons | pya.LayoutDiff.PathsAsPolygons
                 | pya.LayoutDiff.FlattenArrayInsts | pya.LayoutDiff.DontSummarizeMissingLayers
                 | pya.LayoutDiff.NoProperties | pya.LayoutDiff.NoLayerNames | pya.LayoutDiff.NoTextDetails)
        diff.compare(old.cell(top), new.cell(top), flags)

    def begin_cell(self, old_cell, new_cell):
        self.cell = (old_cell or new_cell).name

    def begin_layer(self, info, old_index, new_index):
        self.layer = (info.layer, info.datatype)

    def shape(self, shape, _):
        self.shapes[(self.cell, self.layer)].insert(shape)


# COMPARISON
# The XOR of a layer is built upwards from the cells that differ. In a cell found in both
# files it can only be nonzero within a window: the shapes that one side holds alone, the
# boxes of the instances that one side holds alone, and the XOR of every changed child where
# it is placed. Both sides are flattened within that window alone, so the XOR of the window
# is the XOR of the whole cell.
class Comparison:
    def __init__(self, old, new, differences, key):
        self.old = old
        self.new = new
        self.differences = differences
        self.key = key
        self.old_layer = old.find_layer(*key)
        if self.old_layer is None:
            self.old_layer = old.layer(*key)
        self.new_layer = new.find_layer(*key)
        if self.new_layer is None:
            self.new_layer = new.layer(*key)
        self.done = {}

    def xor(self, name):
        if name in self.done:
            return self.done[name]
        old_cell = self.old.cell(name)
        new_cell = self.new.cell(name)
        if old_cell.bbox(self.old_layer).empty() and new_cell.bbox(self.new_layer).empty():
            self.done[name] = pya.Region()
            return self.done[name]

        window = self.differences.shapes.get((name, self.key), pya.Region()).dup()
        for layout, layer, arrays in ((self.old, self.old_layer, self.differences.old_only[name]),
                                      (self.new, self.new_layer, self.differences.new_only[name])):
            for array in arrays:
                box = layout.cell(array.cell_index).bbox(layer)
                if not box.empty():
                    for trans in array.each_cplx_trans():
                        window.insert(box.transformed(trans))

        # Changed children, at every place the old side puts them. The places that the new
        # side lacks are in the window already, so counting them again is harmless.
        for index in old_cell.each_child_cell():
            child = self.old.cell(index)
            if self.new.cell(child.name) is None:
                continue
            changed = self.xor(child.name)
            if changed.is_empty():
                continue
            for parent in child.each_parent_inst():
                if parent.parent_cell_index() == old_cell.cell_index():
                    for trans in parent.child_inst().cell_inst.each_cplx_trans():
                        window.insert(changed.transformed(trans))

        if window.is_empty():
            self.done[name] = window
            return window
        window.merge()
        # Copied into plain regions: a region made on the iterator itself walks the
        # hierarchy again for each later operation.
        selected = []
        for cell, layer in ((old_cell, self.old_layer), (new_cell, self.new_layer)):
            shapes = cell.begin_shapes_rec(layer)
            shapes.region = window
            region = pya.Region()
            region.insert(shapes)
            selected.append(region)
        self.done[name] = (selected[0] ^ selected[1]) & window
        return self.done[name]


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report")
    parser.add_argument("--lyt", default=os.path.join(PLATFORM, "KLayout/asap7.lyt"))
    arguments = parser.parse_args()

    start = time.time()
    names = layer_names(arguments.lyt)
    # Two Layout objects, because both files hold cells of the same names.
    old = read(arguments.old, arguments.top)
    new = read(arguments.new, arguments.top)
    if abs(old.dbu - new.dbu) > 1e-12:
        fail(f"database units differ: {old.dbu} and {new.dbu} um")
    keys = set()
    for layout in (old, new):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    if not keys:
        fail("neither file holds a layer")

    differences = Differences(old, new, arguments.top)
    lines = [f"# {arguments.old} against {arguments.new}, top cell {arguments.top}",
             "# Shapes are compared, texts (labels) are not: they make no mask.",
             "# layer  layer/datatype  class  xor_shapes  xor_area_um2"]
    differing = []
    for key in sorted(keys):
        name, kind = classify(key, names)
        region = Comparison(old, new, differences, key).xor(arguments.top)
        if region.is_empty():
            continue
        area = region.area() * old.dbu * old.dbu
        lines.append(f"{name.replace(' ', '_')}  {key[0]}/{key[1]}  {kind}  {region.count()}  {area:.4f}")
        differing.append((name, key, kind))

    base = [f"{name} {key[0]}/{key[1]}" + (" (unknown)" if kind == "unknown" else "")
            for name, key, kind in differing if kind in ("base", "unknown")]
    if base:
        verdict = f"MASKS FAIL: base layer(s) differ: {', '.join(base)}"
    else:
        verdict = f"MASKS PASS: {len(differing)} layers differ, all metal, via or fill"
    lines.append(f"# {len(keys)} layers compared in {time.time() - start:.0f} s")
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return 1 if base else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except RuntimeError as error:
        fail(f"KLayout stopped: {error}")
