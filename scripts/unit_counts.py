#!/usr/bin/env python3
"""Cell counts of each unit from its own synthesis, as a table for the README."""
import re
import sys
from pathlib import Path


def cells(folder):
    text = (folder / "results.txt").read_text()
    match = re.search(r"^cells (\d+)$", text, re.MULTILINE)
    if not match:
        raise SystemExit(f"unit_counts: no cell count in {folder / 'results.txt'}")
    return int(match.group(1))


def main():
    build = Path(sys.argv[1])
    split = sys.argv.index("--")
    levels = {"lane_tile": sys.argv[2:split], "pol_tracker": sys.argv[split + 1:]}
    print("| level | unit | cells |")
    print("|---|---|---|")
    for level, units in levels.items():
        total = 0
        for unit in units:
            count = cells(build / level / unit)
            total += count
            print(f"| {level} | {unit} | {count:,} |")
        print(f"| {level} | sum of units | {total:,} |")


if __name__ == "__main__":
    main()
