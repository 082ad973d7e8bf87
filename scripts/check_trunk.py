#!/usr/bin/env python3
import argparse
import re
import sys

TRUNK = re.compile(r"^clk_(trunk|west|east|far_west|far_east)")
ALLOWED = re.compile(r"^clk_(trunk|west|east|far_west|far_east|delay|local)")
BUFFER = re.compile(r"^(BUF|INV|HB)")


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule\b", text, re.S)
    if not body:
        raise ValueError(f"{path}: no module")
    cells = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("input", "output", "wire", "assign"):
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise ValueError(f"{path}: unparsed statement {statement[:80]!r}")
        cell, name, pins = found.groups()
        cells[name.lstrip("\\")] = (cell, dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s,{}]+)\s*\)", pins)))
    return cells


def main():
    parser = argparse.ArgumentParser(description="The cells on the top's clock trunk, from the clock port to each "
                                                 "local root: only the planned repeaters, the balance's delay cells "
                                                 "and the local roots may stand there.")
    parser.add_argument("netlist", help="final netlist of the top")
    parser.add_argument("--port", default="clk")
    arguments = parser.parse_args()

    try:
        cells = read_netlist(arguments.netlist)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"unreadable: {error}")
        return 1

    loads = {}
    for name, (cell, pins) in cells.items():
        if BUFFER.match(cell) and "A" in pins:
            loads.setdefault(pins["A"], []).append(name)

    # buffers from the port down to the local roots, whose outputs feed the trees and the tiles
    trunk, strays, roots = [], [], []
    frontier = [arguments.port]
    seen = set()
    while frontier:
        net = frontier.pop()
        for name in loads.get(net, []):
            if name in seen:
                continue
            seen.add(name)
            if not ALLOWED.match(name):
                strays.append(f"{name} ({cells[name][0]})")
                frontier.append(cells[name][1].get("Y"))
            elif name.startswith("clk_local_"):
                roots.append(name)
            else:
                trunk.append(name)
                frontier.append(cells[name][1].get("Y"))

    repeaters = [name for name in trunk if TRUNK.match(name)]
    delays = [name for name in trunk if name.startswith("clk_delay_")]
    print(f"trunk: {len(repeaters)} repeaters, {len(delays)} delay cells, {len(roots)} local roots")
    for name in sorted(repeaters):
        print(f"  {name} {cells[name][0]}")
    passed = bool(repeaters) and bool(roots) and not strays
    if not repeaters or not roots:
        print("FAIL: no trunk from the port to a local root")
    for stray in strays:
        print(f"FAIL: {stray} stands on the trunk")
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
