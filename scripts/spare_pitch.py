#!/usr/bin/env python3
"""Grid pitch of the spare clusters (doc/floorplan.rst, "Spare cells").

A metal-only fix joins a spare gate into a path: the wire runs from the path out to the
nearest cluster and back. On a square grid of pitch P no cell lies further than P from a
grid point (Manhattan distance, half a pitch in each direction), so the detour is at most
2P of wire. The detour may cost BUDGET of the clock period at the slow corner: the wire's
own Elmore delay (0.38 r c L^2) and the delay that its capacitance adds to the driver, a
BUFx2 at the slow corner, whose delay rises by the slope of its Liberty table per fF.
The wire is the platform's average signal wire (set_wire_rc -signal in setRC.tcl).

Prints the largest pitch that keeps the detour within budget, rounded down to a whole
number of rows, and the figures it is derived from.
"""
import argparse
import gzip
import re
import sys
from pathlib import Path

PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
ROW_UM = 0.27
SITE_UM = 0.054


def fail(message):
    print(f"spare_pitch: FAIL {message}")
    sys.exit(1)


def wire_rc():
    text = (PLATFORM / "setRC.tcl").read_text()
    found = re.search(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", text)
    if not found:
        fail("setRC.tcl has no set_wire_rc -signal line")
    # kOhm/um and fF/um (pF/mm): the platform's units.
    return float(found.group(1)), float(found.group(2))


def driver_slope(cell, slew_index):
    paths = sorted((PLATFORM / "lib/NLDM").glob("asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*"))
    if not paths:
        fail("no slow INVBUF Liberty")
    opener = gzip.open if paths[0].suffix == ".gz" else open
    with opener(paths[0], "rt") as handle:
        text = handle.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"{cell} is not in {paths[0].name}")
    body = text[start:start + 20000]
    slopes = []
    for arc in ("cell_rise", "cell_fall"):
        table = re.search(arc + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);", body, re.S)
        if not table:
            fail(f"{cell} has no {arc} table")
        loads = [float(value) for value in table.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", table.group(3))]
        row = rows[slew_index]
        # Slope over the loads that a detour of tens of microns gives (2.88 to 23.04 fF).
        slopes.append((row[4] - row[1]) / (loads[4] - loads[1]))
    return max(slopes)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--period-ps", type=float, default=1039.58)
    parser.add_argument("--budget", type=float, default=0.05, help="share of the period")
    parser.add_argument("--driver", default="BUFx2_ASAP7_75t_R")
    arguments = parser.parse_args()

    resistance, capacitance = wire_rc()
    r_ohm = resistance * 1e3
    slope = driver_slope(arguments.driver, 1)
    budget = arguments.budget * arguments.period_ps
    # Delay of a detour of L um in ps: 0.38 r c L^2 + slope c L (ohm * fF = 1e-3 ps).
    a = 0.38 * r_ohm * capacitance * 1e-3
    b = slope * capacitance
    detour = (-b + (b * b + 4 * a * budget) ** 0.5) / (2 * a)
    pitch = int(detour / 2 / ROW_UM) * ROW_UM
    if round(pitch / SITE_UM) * SITE_UM - pitch > 1e-6:
        pitch = int(pitch / SITE_UM) * SITE_UM
    print(f"wire: {r_ohm:.1f} ohm/um, {capacitance:.4f} fF/um")
    print(f"driver: {arguments.driver} at the slow corner, {slope:.2f} ps/fF")
    print(f"budget: {arguments.budget:.0%} of {arguments.period_ps:g} ps = {budget:.1f} ps")
    print(f"detour: {detour:.1f} um of wire ({a * detour ** 2:.1f} ps in the wire, {b * detour:.1f} ps at the driver)")
    print(f"pitch: {pitch:.2f} um")


if __name__ == "__main__":
    main()
