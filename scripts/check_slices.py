#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

LIMIT = 1.0


def plain(name):
    return name.replace("\\", "")


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if units is None or section is None:
        raise ValueError(f"{path} has no UNITS or COMPONENTS section")
    scale = int(units[1])

    components = {}
    for statement in section[1].split(";"):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        location = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if location:
            components[plain(fields[1])] = (int(location[2]) / scale, int(location[3]) / scale, location[4])
        else:
            components[plain(fields[1])] = None
    return components


def read_sites(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if rows and rows[0] and rows[0][0] == "instance":
        rows = rows[1:]
    sites = {}
    for row in rows:
        if not row:
            continue
        if len(row) != 4:
            raise ValueError(f"{path}: bad line {','.join(row)}")
        sites[plain(row[0])] = (float(row[1]), float(row[2]), row[3])
    if not sites:
        raise ValueError(f"{path} lists no register")
    return sites


def main():
    parser = argparse.ArgumentParser(description="Checks that every scripted register is still at its slice site.")
    parser.add_argument("def_file")
    parser.add_argument("sites")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest allowed move in um")
    parser.add_argument("--show", type=int, default=10, help="offenders to print")
    arguments = parser.parse_args()

    try:
        components = read_components(arguments.def_file)
        sites = read_sites(arguments.sites)
    except (OSError, ValueError) as error:
        print(f"check_slices: {error}", file=sys.stderr)
        return 1

    offenders = []
    worst = 0.0
    for name, (x, y, _) in sites.items():
        placed = components.get(name, None)
        if placed is None:
            state = "missing" if name not in components else "unplaced"
            offenders.append((math.inf, name, state))
            continue
        distance = math.hypot(placed[0] - x, placed[1] - y)
        worst = max(worst, distance)
        if distance > arguments.limit:
            offenders.append((distance, name, f"at {placed[0]:.3f} {placed[1]:.3f}, site {x:.3f} {y:.3f}"))

    offenders.sort(reverse=True)
    for distance, name, detail in offenders[: arguments.show]:
        shown = "-" if math.isinf(distance) else f"{distance:.3f} um"
        print(f"  {name}: {shown} {detail}")
    status = "FAIL" if offenders else "PASS"
    print(f"check_slices: {status} {len(sites)} registers, {len(offenders)} beyond {arguments.limit:.2f} um or missing, "
          f"worst move {worst:.3f} um")
    return 1 if offenders else 0


if __name__ == "__main__":
    sys.exit(main())
