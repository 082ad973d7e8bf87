#!/usr/bin/env python3
"""Threshold-voltage mix of a netlist or DEF, held to the specification's SLVT share."""
import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(SL|L|R))\s+\\?\S+\s*\(")
COMPONENT = re.compile(r"^\s*-\s+\S+\s+([A-Za-z0-9_]+_ASAP7_75t_(SL|L|R))\b")
# physical-only cells carry no logic and are left out of the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path):
    pattern = COMPONENT if path.endswith(".def") else CELL
    flavours = Counter()
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and not PHYSICAL.match(match.group(1)):
                flavours[FLAVOURS[match.group(2)]] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="gate netlist (.v) or placed design (.def)")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    flavours = count(args.design)
    total = sum(flavours.values())
    if total == 0:
        print(f"vt_share: no kit cells found in {args.design}")
        return 1
    for name in ("LVT", "RVT", "SLVT"):
        print(f"{name:5s} {flavours[name]:8d} {100.0 * flavours[name] / total:6.2f}%")
    share = 100.0 * flavours["SLVT"] / total
    verdict = "PASS" if share <= args.max_slvt else "FAIL"
    print(f"vt_share: SLVT {share:.2f}% of {total} cells, limit {args.max_slvt:.1f}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
