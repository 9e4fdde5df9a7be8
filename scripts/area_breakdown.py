#!/usr/bin/env python3
"""Where a routed level's cell area goes: by kind of cell and by unit.

Reads the level's final DEF (placement, taps and fill), its final netlist (connections) and
the cells' LEF (sizes, pin directions). Kinds:

  flop            scan flip-flops (every functional flop becomes one after the floorplan)
  flop, D tied    flops whose data pin a tie cell holds: they store a constant
  flop, delay only  flops whose data is another flop's output through one inverter
  lockup          lockup latches of the scan chains
  clock gate      ICG cells
  inv Q to D      an inverter from one flop's QN straight to another flop's D: data that
                  only waits a cycle, with the inversion of the QN-only scan flop
  inv at QN       other inverters that a flop's QN drives
  inv at D        other inverters that drive only flop data pins
  tie, tie buffer tie cells, and the buffers that repair put behind ties with many loads
  logic           the rest of the synthesized gates, and the gates that repair built anew
                  in their place (remap)
  port buffer     the buffer of each switching port
  timing repair   buffers that timing repair added (in placement, after the tree, after
                  global routing)
  design repair   buffers that slew, capacitance and wire-length repair added
  hold            hold buffers
  clock tree      clock buffers and inverters of the tree
  spare, spare tie  the spare gates of release 1.3 (spare_*) and the tie cell of each
                  cluster; both count in the utilization
  tap, fill       taps count in the utilization, fill and decap do not

A synthesized gate belongs to the unit (first level of the instance path) of the nearest
flop that it feeds; one that feeds no flop belongs to the unit of what it feeds first.
Output: a CSV on stdout, level,unit,kind,cells,area_um2; with --table, reStructuredText
tables of the same figures by kind and by unit, with each level's utilization.
"""
import argparse
import collections
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import check_targets  # noqa: E402
from check_targets import CELL_LEFS, MACRO_LEFS, parse_def  # noqa: E402
from report_tools import failer  # noqa: E402

cannot = failer("area")
check_targets.cannot = cannot


def read(path):
    return check_targets.read(path)

FLOW_PREFIXES = {
    "hold": "hold",
    "clkbuf_": "clock tree", "clkload": "clock tree", "clkinv": "clock tree",
    "rebuffer": "timing repair", "sizeup": "timing repair",
    "gate_clone": "timing repair", "split": "design repair", "load_slew": "design repair",
    "wire": "design repair", "max_length": "design repair", "input": "port buffer",
    "output": "port buffer", "port_buffer": "port buffer",
}


FLOW_KINDS = {"tap", "fill", "port buffer", "timing repair", "design repair", "hold", "clock tree", "spare", "spare tie"}


def lef_pins(paths):
    """{master: (width*height, {pin: direction})}."""
    cells = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", read(path), re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            pins = dict(re.findall(r"^\s*PIN (\S+)\s.*?DIRECTION (\w+)", body, re.S | re.M))
            if not size:
                cannot(f"{path}: {name} has no SIZE")
            cells[name] = (float(size.group(1)) * float(size.group(2)), pins)
    return cells


def parse_netlist(path):
    """[(master, instance, {pin: net})] of the flat netlist."""
    text = read(path)
    instances = []
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", text, re.S | re.M):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        instances.append((master, name.lstrip("\\"), {pin: net.strip() for pin, net in pins.items()}))
    if not instances:
        cannot(f"{path}: no instance read")
    return instances


def unit_of(name):
    """The first instance on the path (generate blocks passed), else the level's own."""
    for part in name.split(".")[:-1]:
        if part.startswith("u_"):
            return part
    return "(own registers)"


def flow_kind(name):
    for prefix, kind in FLOW_PREFIXES.items():
        if name.startswith(prefix):
            return kind
    return None


def breakdown(level, def_path, netlist_path, cells):
    placed = parse_def(def_path)["components"]
    netlist = parse_netlist(netlist_path)
    masters = {name: master for master, name, _ in netlist}
    drivers, loads = {}, collections.defaultdict(list)
    for master, name, pins in netlist:
        if master not in cells:
            cannot(f"{netlist_path}: {master} of {name} has no LEF")
        directions = cells[master][1]
        for pin, net in pins.items():
            if not net:
                continue
            if directions.get(pin) == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    outputs = {name: [net for pin, net in pins.items() if net and cells[master][1].get(pin) == "OUTPUT"]
               for master, name, pins in netlist}

    def is_flop(name):
        return masters.get(name, "").startswith(("SDF", "DFF"))

    def kind_of(master, name):
        if master.startswith("TAPCELL"):
            return "tap"
        if master.startswith(("FILLER", "DECAP")):
            return "fill"
        if name.startswith("spare_"):
            return "spare tie" if master.startswith("TIE") else "spare"
        flow = flow_kind(name)
        if flow:
            return flow
        if master.startswith(("SDF", "DFF")):
            source = drivers.get(netlist_pins[name].get("D"))
            if source is not None and masters.get(source[0], "").startswith("TIE"):
                return "flop, D tied"
            if source is not None and masters.get(source[0], "").startswith("INV"):
                before = drivers.get(netlist_pins[source[0]].get("A"))
                if before is not None and is_flop(before[0]) and before[1] == "QN":
                    return "flop, delay only"
            return "flop"
        if master.startswith(("DLL", "DHL")):
            return "lockup"
        if master.startswith("ICG"):
            return "clock gate"
        if master.startswith("TIE"):
            return "tie"
        if master.startswith("BUF"):
            source = drivers.get(netlist_pins[name].get("A"))
            if source is not None and masters.get(source[0], "").startswith("TIE"):
                return "tie buffer"
        if master.startswith("INV"):
            source = drivers.get(netlist_pins[name].get("A"))
            sinks = [load for net in outputs[name] for load in loads[net]]
            from_flop = source is not None and is_flop(source[0]) and source[1] == "QN"
            to_flops = bool(sinks) and all(is_flop(sink) and pin == "D" for sink, pin in sinks)
            if from_flop and to_flops:
                return "inv Q to D"
            if from_flop:
                return "inv at QN"
            if to_flops:
                return "inv at D"
        return "logic"

    netlist_pins = {name: pins for _, name, pins in netlist}

    # Units: a flop's, latch's, clock gate's or macro's own; a gate's from the nearest of
    # these that it feeds, breadth first through gates and buffers alike.
    unit = {name: unit_of(name) for master, name, _ in netlist
            if is_flop(name) or master.startswith(("DLL", "DHL", "ICG", "fakeram"))}
    frontier = [name for name in unit]
    reverse = collections.defaultdict(list)
    for master, name, pins in netlist:
        for pin, net in pins.items():
            if net and cells[master][1].get(pin) != "OUTPUT" and net in drivers:
                reverse[name].append(drivers[net][0])
    while frontier:
        following = []
        for name in frontier:
            for source in reverse[name]:
                if source not in unit:
                    unit[source] = unit[name]
                    following.append(source)
        frontier = following

    rows = collections.defaultdict(lambda: [0, 0.0])
    for name, master, *_ in placed:
        name = name.replace("\\", "")
        if master not in cells:
            cannot(f"{def_path}: {master} of {name} has no LEF")
        if master.startswith(("fakeram", "trex_")):
            continue
        kind = kind_of(master, name) if name in netlist_pins else (
            "tap" if master.startswith("TAPCELL") else "fill" if master.startswith(("FILLER", "DECAP"))
            else None)
        if kind is None:
            cannot(f"{name} ({master}) is placed but not in {netlist_path}")
        owner = unit.get(name, "(to outputs)") if kind not in FLOW_KINDS else "(flow)"
        rows[(owner, kind)][0] += 1
        rows[(owner, kind)][1] += cells[master][0]
    return [(level, owner, kind, count, area) for (owner, kind), (count, area) in sorted(rows.items())]


def free_area(def_path, cells):
    """The outline less its SRAMs, as the utilization check takes it."""
    design = parse_def(def_path)
    sram = sum(cells[master][0] for _, master, *_ in design["components"] if master.startswith("fakeram"))
    return design["die"] - sram


def table(rows, header, key, total):
    """An rst table of cells, area and share of the counted area, largest first."""
    sums = collections.defaultdict(lambda: [0, 0.0])
    for row in rows:
        sums[key(row)][0] += row[3]
        sums[key(row)][1] += row[4]
    width = max(len(header), *(len(name) for name in sums))
    rule = f"{'=' * width} ======= ========= ======"
    lines = [rule, f"{header:{width}} cells   area um2  share", rule]
    for name, (count, area) in sorted(sums.items(), key=lambda item: -item[1][1]):
        lines.append(f"{name:{width}} {count:7d} {area:9.1f} {100 * area / total:5.1f}%")
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "DEF", "NETLIST"), required=True)
    parser.add_argument("--table", action="store_true", help="rst tables in place of the CSV")
    arguments = parser.parse_args()
    # The table is for the partitions, whose layouts hold no hardened block.
    cells = lef_pins(CELL_LEFS + MACRO_LEFS)
    writer = csv.writer(sys.stdout, lineterminator="\n")
    if not arguments.table:
        writer.writerow(["level", "unit", "kind", "cells", "area_um2"])
    for level, def_path, netlist_path in arguments.level:
        rows = breakdown(level, def_path, netlist_path, cells)
        if not arguments.table:
            for row in rows:
                writer.writerow(row[:4] + (f"{row[4]:.3f}",))
            continue
        counted = [row for row in rows if row[2] != "fill"]
        total = sum(row[4] for row in counted)
        free = free_area(def_path, cells)
        print(f"{level}: {total:.1f} um2 of cells (fill and decap aside) over {free:.1f} um2, "
              f"{100 * total / free:.1f}%\n")
        print(table(counted, "kind", lambda row: row[2], total) + "\n")
        print(table(counted, "unit", lambda row: row[1], total) + "\n")


if __name__ == "__main__":
    main()
