#!/usr/bin/env python3
"""Print the files that a design JSON names, globs expanded as the sign-off reads them: design_files.py JSON [bench]"""
import glob
import json
import os
import sys


def main():
    design = json.load(open(sys.argv[1]))
    table = design.get("bench") or {} if sys.argv[2:] == ["bench"] else design
    found = []
    for pattern in table.get("files") or []:
        matches = [pattern] if os.path.exists(pattern) else sorted(glob.glob(pattern, recursive=True))
        if not matches:
            sys.exit(f"{sys.argv[1]}: there is no file {pattern}")
        found += matches
    print(" ".join(found))


if __name__ == "__main__":
    main()
