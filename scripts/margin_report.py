#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

import report_tools

LEVELS = ["bank", "engine", "top"]
SRAM_CORNERS = ["slow", "fast"]
CLOCK_CORNERS = ["slow", "typical", "fast"]


def Judge():
    return report_tools.Judge("margins")


cannot = report_tools.failer("margins")
read = report_tools.reader(cannot)


def tsv(path):
    rows = list(csv.DictReader(read(path).splitlines(), delimiter="\t"))
    if not rows:
        cannot(f"{path} has no rows")
    return rows


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))


def worst_paths(path, count):
    found = re.findall(r"Startpoint: (\S+).*?Endpoint: (\S+).*?\n\s*(-?[\d.]+)\s+slack", read(path), re.S)
    if not found:
        cannot(f"{path} holds no path")
    return found[:count]


# SRAM DERATE
def summary(path, keys):
    values = dict(line.partition(" ")[::2] for line in read(path).splitlines())
    for key in keys:
        if key not in values:
            cannot(f"{path} has no {key}")
    return values


def sram(arguments):
    judge = Judge()
    rows = []
    folder = Path(arguments.dir)
    keys = ["layouts", "srams", "nominal_pct", "setup_from_sram", "setup_to_sram", "hold_from_sram", "hold_to_sram",
            "margin_delays_pct", "capped_delays", "margin_all_pct", "capped_all"]
    for level in LEVELS:
        for corner in SRAM_CORNERS:
            session = folder / f"sram-{level}-{corner}"
            values = summary(session / "summary.txt", keys)
            if float(values["nominal_pct"]) != arguments.derate:
                cannot(f"{session} was run at a derate of {values['nominal_pct']}%, not {arguments.derate:g}%")
            margins = []
            for kind in ["delays", "all"]:
                found = float(values[f"margin_{kind}_pct"])
                at_least = ">= " if values[f"capped_{kind}"] == "1" else ""
                margins.append(f"{at_least}{found:.1f} ({values.get(f'binding_{kind}', '-')})" if found >= 0 else "none")
                judge.expect(found >= arguments.derate,
                             f"sram_derate of {level} at {corner}: setup and hold close only up to {found:.2f}% on the "
                             f"SRAMs' {'delays' if kind == 'delays' else 'delays and checks'}, against {arguments.derate:g}%")
            rows.append([level, corner, values["srams"], values["setup_from_sram"], values["setup_to_sram"],
                         values["hold_from_sram"], values["hold_to_sram"], *margins])
    print(f"layouts: {values['layouts']}")
    print(f"slack (ps) of SRAM-bound paths at the SDC's derate of {arguments.derate:g}%, and the largest derate (%) "
          "at which setup and hold close, with what binds there")
    table(rows, ["level", "corner", "SRAMs", "setup from", "setup to", "hold from", "hold to",
                 "delays", "delays and checks"])

    for level in LEVELS:
        for corner, check in [("slow", "setup"), ("fast", "hold")]:
            for side in ["from", "to"]:
                print(f"\nworst {check} paths {side} the SRAMs, {level} at {corner}:")
                for start, end, slack in worst_paths(folder / f"sram-{level}-{corner}" / f"{check}_{side}_sram.rpt", 3):
                    print(f"  {float(slack):8.2f}  {start} -> {end}")

    # Every SRAM input end that fails with the delays and the checks at the nominal derate.
    print(f"\nSRAM input ends short of the margin, with delays and checks at {arguments.derate:g}%:")
    for level in LEVELS:
        for corner in SRAM_CORNERS:
            session = folder / f"sram-{level}-{corner}"
            count = int(summary(session / "summary.txt", ["short_ends"])["short_ends"])
            lines = read(session / "short_ends.tsv").splitlines()
            if lines[:1] != ["check\tpin\tslack\tdriver\tdriver_cell"] or len(lines) - 1 != count:
                cannot(f"{session}/short_ends.tsv does not hold the {count} ends of its summary")
            print(f"  {level} at {corner}: {count}")
            for line in lines[1:]:
                print("    " + "  ".join(line.split("\t")))
    return judge


# CLOCK
def clock(arguments):
    judge = Judge()
    rows = []
    matches = []
    folder = Path(arguments.dir)
    for corner in CLOCK_CORNERS:
        sinks = tsv(folder / f"clock-{corner}" / "clock.tsv")
        entries = {row["partition"]: row for row in tsv(folder / f"clock-{corner}" / "clock_entry.tsv")}
        unclocked = [row["pin"] for row in sinks if not row["late"]]
        if unclocked:
            cannot(f"{len(unclocked)} sinks see no clock at {corner}, first {unclocked[:3]}")

        # The whole block from its clock pin.
        late = [float(row["late"]) for row in sinks]
        insertion, skew = max(late), max(late) - min(late)
        derated = insertion - min(float(row["early"]) for row in sinks)
        rows.append([corner, "top, flat", "0.0", f"{insertion:.1f}", f"{arguments.insertion_limit - insertion:.1f}",
                     f"{skew:.1f}", f"{arguments.skew_limit - skew:.1f}"])
        judge.expect(insertion <= arguments.insertion_limit, f"clock_insertion {insertion:.1f} ps at {corner} against {arguments.insertion_limit:g}")
        judge.expect(skew <= arguments.skew_limit, f"clock_skew {skew:.1f} ps at {corner} against {arguments.skew_limit:g}")

        # Each partition from its first clock cell, the worst copy for the bank.
        own = [float(row["late"]) for row in sinks if row["level"].startswith("top/")]
        rows.append([corner, "top, own flops", "0.0", f"{max(own):.1f}", f"{arguments.insertion_limit - max(own):.1f}",
                     f"{max(own) - min(own):.1f}", f"{arguments.skew_limit - (max(own) - min(own)):.1f}"])
        for master in ["bank", "engine"]:
            copies = sorted(name for name in entries if name.startswith(f"u_{master}"))
            if not copies:
                cannot(f"no {master} in clock-{corner}/clock_entry.tsv")
            inside, spreads, pins = [], [], []
            for copy in copies:
                entry = float(entries[copy]["late"])
                times = [float(row["late"]) - entry for row in sinks if row["level"].startswith(f"{copy}/")]
                if not times:
                    cannot(f"{copy} has no clock sinks at {corner}")
                inside.append(max(times))
                spreads.append(max(times) - min(times))
                pins.append(entry)
            entry_text = f"{min(pins):.1f}" if max(pins) - min(pins) < 0.05 else f"{min(pins):.1f}-{max(pins):.1f}"
            rows.append([corner, master, entry_text, f"{max(inside):.1f}", f"{arguments.insertion_limit - max(inside):.1f}",
                         f"{max(spreads):.1f}", f"{arguments.skew_limit - max(spreads):.1f}"])
            judge.expect(max(inside) <= arguments.insertion_limit, f"clock_insertion inside the {master} {max(inside):.1f} ps at {corner}")
            judge.expect(max(spreads) <= arguments.skew_limit, f"clock_skew inside the {master} {max(spreads):.1f} ps at {corner}")

        # Two sectors' sinks spread by one sector's spread plus the offset of their clock pins.
        matches.append((arguments.skew_limit - skew, arguments.skew_limit - derated, corner))

    print("clock arrival (ps) at each level's entry, insertion from there to the latest sink, and skew of its sinks,")
    print(f"against {arguments.insertion_limit:g} ps and {arguments.skew_limit:g} ps")
    table(rows, ["corner", "level", "entry", "insertion", "margin", "skew", "margin"])
    match, _, corner = min(matches)
    derated, _, derated_corner = min((derated, match, corner) for match, derated, corner in matches)
    print(f"\nsibling sectors: clk must reach the pins of any two sectors within {match:.1f} ps of each other "
          f"(set at {corner}), or {derated:.1f} ps counted from the earliest derated arrival (at {derated_corner})")
    judge.expect(match > 0, f"clock_match: one sector's spread leaves no room between sectors ({match:.1f} ps)")
    return judge


def main():
    parser = argparse.ArgumentParser(description="SRAM derate and clock margins of the final layouts")
    parser.add_argument("report", choices=["sram", "clock"])
    parser.add_argument("--dir", default="build/margins")
    parser.add_argument("--derate", type=float, default=10.0)
    parser.add_argument("--insertion-limit", type=float, default=595.0)
    parser.add_argument("--skew-limit", type=float, default=100.0)
    arguments = parser.parse_args()

    judge = sram(arguments) if arguments.report == "sram" else clock(arguments)
    print()
    if judge.misses:
        print(f"margins: FAIL {len(judge.misses)} under a margin")
        sys.exit(1)
    print(f"margins: PASS {arguments.report}")


if __name__ == "__main__":
    main()
