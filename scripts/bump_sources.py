#!/usr/bin/env python3
"""Bump sites of the top: the points on the M9 straps where the DSP top feeds each rail.

Each rail is fed at points 25 um apart over the centre (the register-file macros make it the densest
region) and 50 um apart elsewhere, counted from each end of the strip. The M9 straps of a net come in
groups, and the bumps sit on the widest strap of each group. Reads the top's DEF (its M9 straps and the tiles' places) and prints the
[power] sources of signoff/pol_tracker.toml.
"""
import argparse
import re
import sys


def bump_straps(straps):
    """The bump strap of each group, the one of the net's widest width, straps of a group being less than
    6.25 um apart. A group cut short at the die's edge that lost its bump strap gets no bump."""
    groups = [[straps[0]]]
    for strap in straps[1:]:
        if strap[0] - groups[-1][-1][0] < 6.25:
            groups[-1].append(strap)
        else:
            groups.append([strap])
    bump_width = max(width for _, width in straps)
    picked = []
    for group in groups:
        centres = [x for x, width in group if width == bump_width]
        if len(centres) > 1:
            sys.exit(f"bump_sources: the M9 group at {group[0][0]:.3f} um has more than one bump strap")
        picked += centres
    return picked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--tile-width", type=float, required=True, help="the tile's width in um")
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    height = int(die.group(4)) / units
    tiles = {}
    for match in re.finditer(r"- u_tile_(\d) lane_tile .*?\( (\d+) (\d+) \)", text):
        tiles[int(match.group(1))] = int(match.group(2)) / units
    if len(tiles) != 8:
        sys.exit("bump_sources: the eight tiles are not all placed")
    centre = (tiles[3] + args.tile_width, tiles[4])

    start = text.index("SPECIALNETS")
    end = text.index("END SPECIALNETS")
    straps = {"VDD": set(), "VSS": set()}
    net = None
    for line in text[start:end].split("\n"):
        name = re.match(r"\s+- (\w+) ", line)
        if name:
            net = name.group(1)
        for match in re.finditer(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) \d+ \) \( (\d+) \d+ \)", line):
            if net in straps:
                straps[net].add((int(match.group(2)) / units, int(match.group(1)) / units))
    if not straps["VDD"] or not straps["VSS"]:
        sys.exit("bump_sources: no M9 straps found")
    for net in straps:
        straps[net] = bump_straps(sorted(straps[net]))

    # rows of bumps 25 um apart, centred on the strip
    rows = [height / 2 - 25.0, height / 2, height / 2 + 25.0]
    # every other strap beside the centre, counted from each end of the strip, so that the outer tiles
    # have a feed near the strip's ends
    for net in ("VDD", "VSS"):
        west = [x for x in sorted(straps[net]) if x < centre[0]]
        east = [x for x in sorted(straps[net]) if x > centre[1]]
        picked = set(west[0::2]) | set(east[::-1][0::2])
        points = []
        for x in sorted(straps[net]):
            if centre[0] <= x <= centre[1]:
                points += [(x, y) for y in rows]
            elif x in picked:
                points += [(x, y) for y in rows[0::2]]
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [{entries}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
