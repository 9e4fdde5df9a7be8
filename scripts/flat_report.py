#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

import report_tools

FLAT = Path("build/flat")
TIMING_SESSIONS = ["func-slow", "func-fast", "shift-slow", "shift-fast"]
CLOCK_CORNERS = ["slow", "typical", "fast"]
HOLD_CORNERS = ["slow", "fast"]


def Judge():
    return report_tools.Judge("flat")


cannot = report_tools.failer("flat")
read = report_tools.reader(cannot)


def summary(session):
    values = {}
    for line in read(FLAT / session / "summary.txt").splitlines():
        key, _, value = line.partition(" ")
        values[key] = value
    for key in ["layouts", "setup_worst", "setup_tns", "hold_worst", "hold_tns", "unannotated"]:
        if key not in values:
            cannot(f"{FLAT / session / 'summary.txt'} has no {key}")
    return values


def worst_paths(path):
    """Start, end and slack of each path in a report_checks report."""
    text = read(path)
    found = re.findall(r"Startpoint: (\S+).*?Endpoint: (\S+).*?\n\s*(-?[\d.]+)\s+slack", text, re.S)
    if not found:
        cannot(f"{path} holds no path")
    return found


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))


# TIMING
def timing(arguments):
    judge = Judge()
    rows = []
    for session in TIMING_SESSIONS:
        mode, corner = session.split("-")
        values = summary(session)
        checks = ["hold"] + (["setup"] if corner == "slow" else [])
        for check in checks:
            worst = float(values[f"{check}_worst"])
            limit = arguments.setup_limit if check == "setup" else arguments.hold_limit
            rows.append([mode, corner, check, f"{min(worst, 0.0):.2f}", values[f"{check}_tns"], f"{worst:.2f}"])
            judge.expect(worst >= limit, f"flat_timing {check} in {mode} mode at {corner}: worst slack {worst:.2f} ps against {limit:g}")
    print(f"layouts (top, engine, bank): {values['layouts']}")
    table(rows, ["mode", "corner", "check", "WNS (ps)", "TNS (ps)", "worst slack (ps)"])

    for session, check in [("func-slow", "setup"), ("shift-slow", "setup"), ("func-slow", "hold"),
                           ("shift-slow", "hold"), ("func-fast", "hold"), ("shift-fast", "hold")]:
        print(f"\nworst {check} paths, {session}:")
        for start, end, slack in worst_paths(FLAT / session / f"{check}.rpt")[:5]:
            print(f"  {float(slack):8.2f}  {start} -> {end}")
    return judge


# CLOCK
def arrivals(corner):
    path = FLAT / f"func-{corner}" / "clock.tsv"
    rows = list(csv.DictReader(read(path).splitlines(), delimiter="\t"))
    if not rows:
        cannot(f"{path} holds no clock pin")
    return rows


def clock(arguments):
    judge = Judge()
    rows = []
    means = {}
    for corner in CLOCK_CORNERS:
        sinks = arrivals(corner)
        unclocked = [row["pin"] for row in sinks if not row["late"]]
        judge.expect(not unclocked, f"clock_insertion at {corner}: {len(unclocked)} sinks see no clock, first {unclocked[:3]}")
        sinks = [row for row in sinks if row["late"]]
        groups = {}
        for row in sinks:
            groups.setdefault(row["level"], []).append(float(row["late"]))
        for level in sorted(groups):
            times = groups[level]
            rows.append([corner, level, len(times), f"{min(times):.1f}", f"{max(times):.1f}", f"{max(times) - min(times):.1f}"])
        means[corner] = {level.split("/")[0]: sum(times) / len(times) for level, times in groups.items() if level.endswith("flop")}

        # Skew is the spread of the late arrivals, which all carry the same derate. The spread from
        # the earliest early arrival is printed beside it, since it bounds what a hold check could lose.
        latest = max(sinks, key=lambda row: float(row["late"]))
        earliest = min(sinks, key=lambda row: float(row["late"]))
        insertion = float(latest["late"])
        skew = insertion - float(earliest["late"])
        derated = insertion - min(float(row["early"]) for row in sinks)
        rows.append([corner, "all", len(sinks), f"{float(earliest['late']):.1f}", f"{insertion:.1f}", f"{skew:.1f}"])
        print(f"{corner}: latest sink {latest['pin']} at {insertion:.1f} ps, earliest {earliest['pin']} at "
              f"{float(earliest['late']):.1f} ps, {derated:.1f} ps from the earliest early arrival")
        judge.expect(insertion <= arguments.insertion_limit,
                     f"clock_insertion {insertion:.1f} ps at {corner} to {latest['pin']} against {arguments.insertion_limit:g}")
        judge.expect(skew <= arguments.skew_limit,
                     f"clock_skew {skew:.1f} ps over both levels at {corner} against {arguments.skew_limit:g}")
    print()
    table(rows, ["corner", "sinks", "count", "earliest (ps)", "latest (ps)", "spread (ps)"])

    # STATIONS
    print()
    rows = []
    for corner in HOLD_CORNERS:
        path = FLAT / f"func-{corner}" / "station.tsv"
        stations = list(csv.DictReader(read(path).splitlines(), delimiter="\t"))
        if len(stations) != 4:
            cannot(f"{path} has {len(stations)} banks, not 4")
        order = sorted(stations, key=lambda row: means[corner][row["bank"]])
        marks = {order[0]["bank"]: "earliest", order[-1]["bank"]: "latest"}
        for row in stations:
            bank = row["bank"]
            rows.append([corner, bank, f"{means[corner][bank]:.1f}", marks.get(bank, ""), row["request"], row["response"]])
            for side in ["request", "response"]:
                slack = float(row[side])
                judge.expect(slack >= arguments.hold_limit,
                             f"station_hold {slack:.2f} ps at the {side} station for {bank} ({marks.get(bank, 'middle')} bank) at {corner} against {arguments.hold_limit:g}")
    table(rows, ["corner", "bank", "mean flop clock (ps)", "bank", "request hold (ps)", "response hold (ps)"])
    return judge


def main():
    parser = argparse.ArgumentParser(description="Flat timing and clock figures against their limits")
    parser.add_argument("report", choices=["timing", "clock"])
    parser.add_argument("--setup-limit", type=float, default=0.0)
    parser.add_argument("--hold-limit", type=float, default=0.0)
    parser.add_argument("--insertion-limit", type=float, default=595.0)
    parser.add_argument("--skew-limit", type=float, default=100.0)
    arguments = parser.parse_args()

    judge = timing(arguments) if arguments.report == "timing" else clock(arguments)
    print()
    if judge.misses:
        print(f"flat: FAIL {len(judge.misses)} over a limit")
        sys.exit(1)
    print(f"flat: PASS {arguments.report}")


if __name__ == "__main__":
    main()
