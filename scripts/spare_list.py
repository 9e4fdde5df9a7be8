#!/usr/bin/env python3
"""Write a level's list of spare cells with the state of each, read from its routed DEF."""

import argparse
import csv
import re
import sys
from pathlib import Path

OUTPUTS = {"Y", "L", "H"}


def spare_pins(def_path):
    """Each spare cell's pins with the nets on them, from the NETS section."""
    text = Path(def_path).read_text()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"spare_list: no NETS section in {def_path}")
    pins = {}
    for block in text[start:end].split(";"):
        match = re.match(r"\s*- (\S+)", block)
        if not match or "spare_" not in block:
            continue
        net = match.group(1)
        for inst, pin in re.findall(r"\( (spare_\S+) (\S+) \)", block):
            pins.setdefault(inst, {})[pin] = net
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the level's routed DEF")
    parser.add_argument("--spares", required=True, help="spares.csv of the spare stage")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pins = spare_pins(arguments.def_path)
    with open(arguments.spares) as source:
        rows = list(csv.DictReader(source))
    if not rows:
        sys.exit(f"spare_list: {arguments.spares} lists no spare")

    counts = {}
    with open(arguments.out, "w", newline="") as sink:
        writer = csv.writer(sink, lineterminator="\n")
        writer.writerow(["cluster", "cell", "kind", "master", "x_um", "y_um", "state"])
        for row in rows:
            cell = row["cell"]
            if cell not in pins:
                sys.exit(f"spare_list: {cell} is on no net of {arguments.def_path}")
            tie = f"spare_{row['cluster']}_lo"
            if row["kind"] == "tie":
                if pins[cell].get("L") != tie:
                    sys.exit(f"spare_list: tie cell {cell} does not drive {tie}")
                state = "tie"
            elif set(pins[cell]) & OUTPUTS or any(net != tie for net in pins[cell].values()):
                state = "taken"
            else:
                state = "free"
            counts[state] = counts.get(state, 0) + 1
            writer.writerow([row["cluster"], cell, row["kind"], row["master"], row["x_um"], row["y_um"], state])
    print("spare_list: " + ", ".join(f"{count} {state}" for state, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
