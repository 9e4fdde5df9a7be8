#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=pathlib.Path, help="the level's sign-off folder")
    arguments = parser.parse_args()

    report = arguments.signoff / "report.json"
    try:
        verdict = json.loads(report.read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"ir_report: cannot read {report}: {error}")
    check = verdict.get("checks", {}).get("ir")
    if check is None or check.get("status") != "pass" or not check.get("items"):
        sys.exit(f"ir_report: {report} has no passed ir check")

    print(f"Static IR drop of {verdict['name']} (sign-off verdict {verdict['verdict']})")
    print()
    for item in check["items"]:
        print(f"{item['name']:10s} {item['status']:5s} {item['text']}")
    for note in check.get("notes", []):
        print(f"note: {note}")

    for item in check["items"]:
        net = item["name"].split("/")[-1]
        log = arguments.signoff / "ir" / f"{net}.log"
        if not log.is_file():
            sys.exit(f"ir_report: no analysis log {log}")
        lines = log.read_text().splitlines()
        start = [index for index, line in enumerate(lines) if line.startswith("########## IR report")]
        if not start:
            sys.exit(f"ir_report: {log} holds no IR report")
        print()
        for line in lines[start[0]:]:
            if line.startswith("SCRIPT FINISHED"):
                break
            print(line)


if __name__ == "__main__":
    main()
