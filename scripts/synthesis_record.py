#!/usr/bin/env python3
"""Append one row a level to the synthesis record: synthesis_record.py CSV LEVEL..."""
import csv
import os
import re
import subprocess
import sys

COLUMNS = ["commit", "level", "comparators", "cells", "logic_cells", "registers", "macros", "area_um2",
           "worst_slack_ps", "settings"]
SETTINGS = "SS RVT+LVT, registers kept by name and polarity, reset gates where needed, medium effort"


def usage(level):
    """{cell: count} of the level's netlist, from the synthesis report."""
    counts = {}
    for line in open(f"build/synth/{level}/cells.txt"):
        match = re.match(r"\s*(\d+)\s+[\d.]+\s+(\S+_ASAP7\S*|fakeram\S*|trex_\w+)\s*$", line)
        if match:
            counts[match[2]] = counts.get(match[2], 0) + int(match[1])
    return counts


def results(level):
    found = {}
    for line in open(f"build/synth/{level}/results.txt"):
        match = re.match(r"(cells|registers|area|worst slack)\s+(\S+)", line)
        if match:
            found[match[1]] = match[2]
    return found


def comparators():
    for name in sorted(os.listdir("rtl/bank")):
        match = re.search(r"\bparameter\s+(?:int\s+(?:unsigned\s+)?)?COMPARATORS\s*=\s*(\d+)", open(f"rtl/bank/{name}").read())
        if match:
            return match[1]
    return ""


def main():
    target, *levels = sys.argv[1:]
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    if subprocess.run(["git", "diff", "--quiet", "HEAD", "--", "rtl"]).returncode:
        commit += "+changes"
    fresh = not os.path.exists(target)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "a", newline="") as stream:
        writer = csv.writer(stream)
        if fresh:
            writer.writerow(COLUMNS)
        for level in levels:
            counts, found = usage(level), results(level)
            buffers = sum(count for cell, count in counts.items() if re.match(r"(BUF|HB|TIE)", cell))
            macros = sum(count for cell, count in counts.items() if not cell.endswith(("_R", "_L", "_SL")))
            slack = found.get("worst slack", "none")
            writer.writerow([commit, level, comparators() if level == "trex_bank" else "", found["cells"],
                             int(found["cells"]) - buffers - macros, found["registers"], macros, found["area"],
                             "" if slack == "none" else f"{float(slack):.1f}", SETTINGS])


if __name__ == "__main__":
    main()
