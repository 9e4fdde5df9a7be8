#!/usr/bin/env python3
"""Hand-off text views of one level, from its layout folder and the timer's constraints."""

import argparse
import os
import re
import sys
from collections import OrderedDict

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")


def source_name(path):
    """The path under build/ that a file really is, so a linked layout names its origin."""
    real = os.path.realpath(path)
    build = os.path.realpath("build")
    if real.startswith(build + os.sep):
        return "build/" + os.path.relpath(real, build)
    return path


def body(path, comment):
    """The file without the writer's own leading comment lines."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    while lines and lines[0].lstrip().startswith(comment):
        lines.pop(0)
    return lines


def write(path, header, lines):
    with open(path, "w") as handle:
        handle.write(header + "\n")
        handle.write("\n".join(lines) + "\n")


def base_and_index(port):
    match = re.fullmatch(r"(.+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def read_budgets(path):
    """Clock period, setup uncertainty and {port: {(direction, side): delay}} of one SDC."""
    period = uncertainty = None
    delays = OrderedDict()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "create_clock":
                period = float(words[words.index("-period") + 1])
            elif words[0] == "set_clock_uncertainty" and "-setup" in words:
                uncertainty = float(words[words.index("-setup") + 1])
            elif words[0] in ("set_input_delay", "set_output_delay"):
                direction = "input" if words[0] == "set_input_delay" else "output"
                side = "max" if "-max" in words else "min"
                port = re.search(r"\[get_ports \{(.+?)\}\]\s*$", line)
                if not port:
                    sys.exit(f"views: {path}: no port in: {line.strip()}")
                delays.setdefault(port.group(1), {})[(direction, side)] = float(words[1])
    if period is None or uncertainty is None or not delays:
        sys.exit(f"views: {path} has no clock, setup uncertainty or port delay")
    return period, uncertainty, delays


def budget_rows(constraints):
    """One row for each run of bits of a port whose delays are alike in every mode."""
    modes = {mode: read_budgets(path) for mode, path in constraints.items()}
    ports = list(modes["func"][2])
    if sorted(ports) != sorted(modes["shift"][2]):
        sys.exit("views: the func and shift constraints delay different ports")
    period, uncertainty, _ = modes["func"]

    def values(port):
        row = []
        for mode in MODES:
            delays = modes[mode][2][port]
            direction = "input" if ("input", "max") in delays else "output"
            for side in ("max", "min"):
                if (direction, side) not in delays:
                    sys.exit(f"views: {port} has no {side} {direction} delay in {mode}")
                row.append(delays[(direction, side)])
        return direction, tuple(row)

    groups = OrderedDict()
    for port in ports:
        base, index = base_and_index(port)
        direction, row = values(port)
        groups.setdefault((base, direction, row), []).append(index)

    rows = []
    for (base, direction, row), indices in sorted(groups.items(), key=lambda item: item[0][0]):
        if indices == [None]:
            name = base
        else:
            name = f"{base}[{max(indices)}:{min(indices)}]"
            if len(indices) != max(indices) - min(indices) + 1:
                name = f"{base}[{','.join(str(index) for index in sorted(indices, reverse=True))}]"
        inside = period - uncertainty - row[0]
        rows.append([name, direction] + [f"{value:.2f}" for value in row] + [f"{inside:.2f}"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--layout", required=True, help="the level's layout folder")
    parser.add_argument("--timer", required=True, help="folder of the timer's DESIGN.MODE.sdc")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = args.design
    layout = source_name(os.path.join(args.layout, "6_final.odb"))
    made = f"by flow/abstract.tcl from {layout} and copied by make views"

    lef = os.path.join(args.layout, f"{design}.lef")
    write(os.path.join(args.out, f"{design}.lef"),
          f"# Generated {made}; do not edit.", body(lef, "#"))

    for corner in CORNERS:
        lib = os.path.join(args.layout, f"{design}_{corner}.lib")
        write(os.path.join(args.out, f"{design}_{corner}.lib"),
              f"/* Generated {made}, {corner} corner; do not edit. */", body(lib, "/*"))

    constraints = {}
    for mode in MODES:
        written = os.path.join(args.timer, f"{design}.{mode}.sdc")
        constraints[mode] = written
        write(os.path.join(args.out, f"{design}.{mode}.sdc"),
              f"# Generated by make views (scripts/write_constraints.tcl) from constraints/{design}.{mode}.sdc "
              f"on {layout}; do not edit.", body(written, "#"))

    pins = os.path.join(args.layout, "1_floorplan_pins.csv")
    with open(pins) as handle:
        first = handle.readline()
        if not first.startswith("# Generated by flow/floorplan.tcl"):
            sys.exit(f"views: {pins} does not start with the floorplan's header")
        text = first + handle.read()
    with open(os.path.join(args.out, f"{design}.pins.csv"), "w") as handle:
        handle.write(text)

    header = (f"# Generated by make views (scripts/views.py) from constraints/{design}.func.sdc and "
              f"constraints/{design}.shift.sdc as written on {layout}; do not edit. "
              "Delays in ps from the mean clock arrival at the level's registers; inside is what "
              "a functional path keeps within the level after the setup uncertainty.")
    lines = ["port,direction,func_max_ps,func_min_ps,shift_max_ps,shift_min_ps,inside_ps"]
    lines += [",".join(row) for row in budget_rows(constraints)]
    write(os.path.join(args.out, f"{design}.budgets.csv"), header, lines)


if __name__ == "__main__":
    main()
