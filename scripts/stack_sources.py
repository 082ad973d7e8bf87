#!/usr/bin/env python3
"""Feed points of the tile's supplies: where the top's M5-to-M8 stacks land on the tile's M5 straps.

Reads the top's floorplan DEF and the tile's LEF, and prints the [power] sources of signoff/lane_tile.toml for one tile,
in that tile's own frame.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("tile_lef")
    parser.add_argument("--tile", default="u_tile_0")
    args = parser.parse_args()

    size = re.search(r"MACRO lane_tile\b.*?SIZE ([\d.]+) BY ([\d.]+)", open(args.tile_lef).read(), re.S)
    if not size:
        sys.exit(f"stack_sources: no size of lane_tile in {args.tile_lef}")
    width, height = float(size.group(1)), float(size.group(2))

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placed = re.search(rf"- {re.escape(args.tile)} lane_tile .*?\( (\d+) (\d+) \) N\b", text)
    if not placed:
        sys.exit(f"stack_sources: {args.tile} is not placed as drawn (N) in {args.def_file}")
    x0, y0 = int(placed.group(1)), int(placed.group(2))

    lines = text.split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith("SPECIALNETS"))
    points = {"VDD": set(), "VSS": set()}
    net = None
    for line in lines[start + 1:]:
        if line.startswith("END SPECIALNETS"):
            break
        name = re.match(r"\s+- (\w+) ", line)
        if name:
            net = name.group(1)
        for via in re.finditer(r"\( (\d+) (\d+) \) (VIA56_\w+)", line):
            x, y = int(via.group(1)) - x0, int(via.group(2)) - y0
            if net in points and 0 < x < width * units and 0 < y < height * units:
                points[net].add((x / units, y / units))
    if not points["VDD"] or not points["VSS"]:
        sys.exit("stack_sources: no stacks found over the tile")
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["M5", {x:.3f}, {y:.3f}]' for x, y in sorted(points[net]))
        print(f"sources.{net} = [{entries}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
