#!/usr/bin/env python3
"""Pin order of a routed block: every signal port with its edge, layer, place and interface."""
import argparse
import fnmatch
import re
import sys

# by the port's name without its bit index
INTERFACES = (
    ("core data in", ("in_valid", "in_data")),
    ("core data out", ("out_valid", "out_data")),
    ("AXI", ("s_axi_*",)),
    ("clocks", ("clk", "axi_clk")),
    ("resets", ("rst_n", "axi_rst_n")),
    ("scan", ("scan_en", "scan_in", "scan_out")),
)
EDGES = ("west", "north", "east", "south")
ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
TOLERANCE_UM = 0.001


class ReadError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []

    def signal(self):
        return self.use not in ("POWER", "GROUND")

    def centre(self):
        layer, (x1, y1, x2, y2) = self.shapes[0]
        return (x1 + x2) / 2, (y1 + y2) / 2


class Block:
    def __init__(self):
        self.name = None
        self.die = None
        self.pins = {}


def interface(name):
    base = name.split("[")[0]
    for title, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return title
    return None


def edge(box, die, tolerance=TOLERANCE_UM):
    x1, y1, x2, y2 = box
    left, bottom, right, top = die
    touched = []
    if x1 <= left + tolerance:
        touched.append("west")
    if y2 >= top - tolerance:
        touched.append("north")
    if x2 >= right - tolerance:
        touched.append("east")
    if y1 <= bottom + tolerance:
        touched.append("south")
    return touched[0] if len(touched) == 1 else ("corner" if touched else "interior")


def read_def(path):
    """Die area and pins of a DEF, in um."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot open {path}: {error.strerror}") from None
    block = Block()
    found = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (found and units and die and section):
        raise ReadError(f"{path} lacks the design name, units, die area or pins")
    block.name = found.group(1)
    dbu = int(units.group(1))
    block.die = tuple(int(value) / dbu for value in die.groups())

    for entry in section.group(1).split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise ReadError(f"{path}: unexpected pin entry {' '.join(words[:4])}")
        pin = Pin(words[1].replace("\\", ""))
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "PORT":
                ports.append({"shapes": [], "place": None})
            elif word == "LAYER":
                if not ports:
                    ports.append({"shapes": [], "place": None})
                layer = words[index + 1]
                start = words.index("(", index)
                try:
                    values = [int(words[start + offset]) for offset in (1, 2, 5, 6)]
                except (IndexError, ValueError):
                    raise ReadError(f"{path}: pin {pin.name} has a malformed shape") from None
                ports[-1]["shapes"].append((layer, values))
                index = start + 7
            elif word in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    ports.append({"shapes": [], "place": None})
                try:
                    ports[-1]["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                except (IndexError, ValueError):
                    raise ReadError(f"{path}: pin {pin.name} has a malformed place") from None
                index += 5
            index += 1
        for port in ports:
            if port["place"] is None:
                raise ReadError(f"{path}: pin {pin.name} is not placed")
            x, y, orient = port["place"]
            if orient not in ORIENTS:
                raise ReadError(f"{path}: pin {pin.name} has the orientation {orient}")
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                corners = [ORIENTS[orient](x1, y1), ORIENTS[orient](x2, y2)]
                xs = sorted(x + dx for dx, dy in corners)
                ys = sorted(y + dy for dx, dy in corners)
                pin.shapes.append((layer, (xs[0] / dbu, ys[0] / dbu, xs[1] / dbu, ys[1] / dbu)))
        if not pin.shapes:
            raise ReadError(f"{path}: pin {pin.name} has no shape")
        block.pins[pin.name] = pin
    return block


def order(block):
    """Signal pins by edge, then along it, each as (pin, interface, edge, layer, x, y)."""
    rows = []
    for pin in block.pins.values():
        if not pin.signal():
            continue
        title = interface(pin.name)
        if title is None:
            raise ReadError(f"port {pin.name} belongs to no interface")
        layer, box = pin.shapes[0]
        side = edge(box, block.die)
        if side not in EDGES:
            raise ReadError(f"port {pin.name} is not on one edge of the block ({side})")
        x, y = pin.centre()
        rows.append((pin, title, side, layer, x, y))
    along = {"west": 5, "east": 5, "north": 4, "south": 4}
    return sorted(rows, key=lambda row: (EDGES.index(row[2]), row[along[row[2]]], row[0].name))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the routed DEF")
    parser.add_argument("--out", required=True, help="CSV to write")
    arguments = parser.parse_args()
    try:
        block = read_def(arguments.def_file)
        rows = order(block)
    except ReadError as error:
        print(f"pin_order: {error}")
        return 1
    lines = [f"# generated by scripts/pin_order.py from the routed {block.name} DEF (make views)",
             "port,direction,interface,edge,layer,x_um,y_um"]
    for pin, title, side, layer, x, y in rows:
        lines.append(f"{pin.name},{pin.direction.lower()},{title},{side},{layer},{x:.3f},{y:.3f}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_order: {len(rows)} ports of {block.name} written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
