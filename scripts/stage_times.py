#!/usr/bin/env python3
"""Wall time of each stage of a serial build, from the times at which its outputs were written."""

import argparse
import csv
import pathlib
import sys

# STAGE OUTPUTS
# Each stage is known by the last file that it writes. A serial make writes them in this
# order, so a stage lasted from the output before it to its own.
LEVELS = {"trex": "top", "trex_engine": "engine", "trex_bank": "bank"}
LAYOUT_STAGES = [
    ("floorplan", "1_floorplan.odb"),
    ("scan", "2_scan.odb"),
    ("power grid", "3_pdn.odb"),
    ("placement", "4_place.odb"),
    ("clock tree", "5_cts.odb"),
    ("routing", "6_final.odb"),
    ("GDS", "6_final.gds"),
    ("timing views", "7_abstract.stamp"),
]


def outputs(build):
    found = []
    for design in LEVELS:
        found.append((f"{design} synthesis", build / "synth" / design / "synth.v"))
    for design, short in LEVELS.items():
        for stage, name in LAYOUT_STAGES:
            found.append((f"{design} {stage}", build / f"pnr-{short}" / name))
        found.append((f"{design} text views", build / "views" / design / "views.stamp"))
        found.append((f"{design} sign-off", build / f"signoff-{short}" / "report.json"))
    found.append(("flat timing", build / "flat" / "timing.txt"))
    found.append(("clock report", build / "flat" / "clock.txt"))
    found.append(("layout targets", build / "flat" / "targets.txt"))
    found.append(("scan shift simulation", build / "scan" / "top" / "run.log"))
    found.append(("hand-off files", build / "handoff"))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=pathlib.Path, help="build folder of the run")
    parser.add_argument("--start", type=pathlib.Path, required=True,
                        help="file touched when the run began")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="CSV to write")
    arguments = parser.parse_args()

    if not arguments.start.exists():
        sys.exit(f"stage_times: no start file {arguments.start}")
    missing = [str(path) for _, path in outputs(arguments.build) if not path.exists()]
    if missing:
        sys.exit("stage_times: outputs missing, so the run did not finish: " + ", ".join(missing))

    start = arguments.start.stat().st_mtime
    stages = sorted(((path.stat().st_mtime, stage) for stage, path in outputs(arguments.build)))
    if stages[0][0] < start:
        sys.exit(f"stage_times: {stages[0][1]} was written before the run began")

    rows = []
    previous = start
    for written, stage in stages:
        rows.append((stage, round(written - previous), round(written - start)))
        previous = written
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["stage", "wall_s", "elapsed_s"])
        writer.writerows(rows)
    total = rows[-1][2]
    print(f"stage_times: {len(rows)} stages, {total // 60} min {total % 60} s in all")


if __name__ == "__main__":
    main()
