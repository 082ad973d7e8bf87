#!/usr/bin/env python3
"""Static drop of the tile and the top together, against the specification's 3% on each rail.

The two levels' drops add, since the tile's supply sits at the end of the top's grid, so the shares of
the sign-off runs (1% in the tile, 2% at the top) are summed per rail from their reports.
"""
import json
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")


def drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SystemExit(f"ir_total: no ir check in {path}: {error}")
    found = {}
    for item in items:
        name = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        value = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if name and value:
            found[name.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise SystemExit(f"ir_total: {path} gives no drop for {', '.join(missing)}")
    return found


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: ir_total.py TILE_REPORT.json TOP_REPORT.json")
    tile = drops(sys.argv[1])
    top = drops(sys.argv[2])
    passed = failed = 0
    for rail in RAILS:
        total = tile[rail] + top[rail]
        good = total <= LIMIT_PCT
        passed += good
        failed += not good
        verdict = "PASS" if good else "FAIL"
        print(f"{verdict} {rail}: tile {tile[rail]:.3f}% + top {top[rail]:.3f}% = {total:.3f}% (at most {LIMIT_PCT:g}%)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
