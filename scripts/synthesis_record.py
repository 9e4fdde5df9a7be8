#!/usr/bin/env python3
"""Append one row a level to the synthesis record.

synthesis_record.py CSV LEVEL...  where LEVEL is a module built in build/synth/LEVEL, or
MODULE:FOLDER:COMPARATORS for a trial build of the bank with another COMPARATORS default.
"""
import csv
import os
import re
import subprocess
import sys

COLUMNS = ["commit", "level", "comparators", "cells", "logic_cells", "registers", "macros", "area_um2",
           "lvt_pct", "slvt_pct", "slack_ps", "settings"]
SETTINGS = "SS RVT+LVT, registers kept by name and polarity, reset gates where needed, medium effort"


def usage(folder):
    """{cell: count} of the netlist, from the synthesis report."""
    counts = {}
    for line in open(f"{folder}/cells.txt"):
        match = re.match(r"\s*(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_\w+|fakeram\w*|trex_\w+)\s*$", line)
        if match:
            counts[match[2]] = counts.get(match[2], 0) + int(match[1])
    return counts


def results(folder):
    found = {}
    for line in open(f"{folder}/results.txt"):
        match = re.match(r"(cells|registers|area)\s+(\S+)", line)
        if match:
            found[match[1]] = match[2]
    return found


def slack(folder):
    """The slack that synthesis reports against its estimate of the layout, in ps."""
    text = open(f"{folder}/synth.log").read()
    met = re.search(r"FLOW-040\].*?met with (\d+(?:\.\d+)?) ps to spare", text)
    missed = re.search(r"FLOW-04[02]\].*?missed by (\d+(?:\.\d+)?) ps", text)
    return met[1] if met else f"-{missed[1]}" if missed else ""


def comparators():
    for name in sorted(os.listdir("rtl/bank")):
        match = re.search(r"\bparameter\s+(?:int\s+(?:unsigned\s+)?)?COMPARATORS\s*=\s*(\d+)", open(f"rtl/bank/{name}").read())
        if match:
            return match[1]
    return ""


def main():
    target, *levels = sys.argv[1:]
    commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", "rtl"], capture_output=True, text=True, check=True).stdout.strip()
    if subprocess.run(["git", "diff", "--quiet", "HEAD", "--", "rtl"]).returncode:
        commit += "+changes"
    fresh = not os.path.exists(target)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "a", newline="") as stream:
        writer = csv.writer(stream)
        if fresh:
            writer.writerow(COLUMNS)
        for entry in levels:
            level, folder, count = (entry.split(":") + ["", ""])[:3] if ":" in entry else (entry, f"build/synth/{entry}", "")
            settings = SETTINGS + (f", COMPARATORS default set to {count} in a trial copy of the bank RTL" if count else "")
            if level == "trex_bank" and not count:
                count = comparators()
            counts, found = usage(folder), results(folder)
            cells = int(found["cells"])
            buffers = sum(number for cell, number in counts.items() if re.match(r"(BUF|HB|TIE)", cell))
            macros = sum(number for cell, number in counts.items() if not re.search(r"_ASAP7_75t_\w+$", cell))
            flavour = {vt: sum(number for cell, number in counts.items() if cell.endswith(f"_ASAP7_75t_{vt}")) for vt in ("L", "SL")}
            writer.writerow([commit, level, count, cells, cells - buffers - macros, found["registers"], macros, found["area"],
                             f"{100 * flavour['L'] / cells:.1f}", f"{100 * flavour['SL'] / cells:.1f}", slack(folder), settings])


if __name__ == "__main__":
    main()
