#!/usr/bin/env python3
"""Floorplan and scan targets of a placed lane_tile or pol_tracker DEF."""
import argparse
import os
import re
import sys
import tomllib
from collections import Counter

# spare flops stand off the chains until a metal-only change joins one
SPARE_FLOP = re.compile(r"spare_\d+_flop_\d+$")
# spares that a metal-only change took, from its change list: ordinary flops from then on
USED_SPARES = set()


def is_spare(name):
    return bool(SPARE_FLOP.match(name)) and name not in USED_SPARES


def read_used(path):
    used = set()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "use":
                used.add(fields[1])
    if not used:
        raise ReadError(f"{path}: no spare is listed as used")
    return used

# the specification's targets
TARGETS = {
    # tile utilization after global placement, percent
    "tile_utilization": (45.0, 60.0),
    # tile utilization of the routed tile, percent: the specification's 58%, within one point
    "tile_utilization_final": (57.0, 59.0),
    # tile scan chains
    "tile_chains": 4,
    # longest tile chain over mean
    "tile_chain_spread": 1.2,
    # tile straps and rails
    "tile_power_layers": ("M1", "M2", "M5"),
    # tile top metal
    "tile_top_metal": "M5",
    # top outline width over height
    "top_aspect": (6.0, 8.0),
    # widest channel between tiles, um
    "top_channel": 12.0,
    # top scan chains
    "top_chains": 20,
    # top chains through tile pairs
    "top_tile_chains": 16,
    # top power grid top metal
    "top_metal": "M9",
}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
KIT_LEF = "platforms/asap7/lef/asap7sc7p5t_28_{}_1x_220121a.lef"
TECH_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"
KIT_FLAVOURS = ("R", "L", "SL")
LANES = 8
TILE_CHAINS = 4
CENTRE = (3, 4)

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
PLACED = ("PLACED", "FIXED", "COVER", "FIRM")


class ReadError(Exception):
    pass


class Master:
    __slots__ = ("name", "kind", "width", "height", "size", "inputs", "outputs")

    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.size = None
        self.inputs = []
        self.outputs = []

    def passes_through(self):
        return self.kind == "CORE" and len(self.inputs) == 1 and len(self.outputs) == 1


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = None
        self.x = self.y = self.orient = None

    def box(self):
        width, height = self.master.size
        if self.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (self.x, self.y, self.x + width, self.y + height)


class Pin:
    __slots__ = ("name", "direction", "use", "special", "shapes", "placed")

    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.special = False
        self.shapes = []
        self.placed = True

    def signal(self):
        return not self.special and self.use not in ("POWER", "GROUND")


class Design:
    def __init__(self):
        self.name = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.power_wires = set()
        self.power_metal = set()
        self.nets = {}
        self.pin_net = {}
        self.sections = set()


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def um(design, value):
    return value / design.dbu


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise ReadError(f"cannot open {path}: {error.strerror}")


# lef: macro sizes, classes and pin directions, site sizes, via layers

def read_lef(path, masters, sites, vias):
    blocks = []
    macro = pin = None
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            try:
                if words[0] == "END":
                    if not blocks:
                        if words[1:] == ["LIBRARY"]:
                            break
                        raise ReadError("END without a block")
                    kind, name = blocks.pop()
                    if len(words) > 1 and words[1] != name:
                        raise ReadError(f"END {words[1]} closes {kind} {name}")
                    if kind == "PIN" and pin is not None:
                        if pin.get("USE") not in ("POWER", "GROUND"):
                            if pin.get("DIRECTION") == "INPUT":
                                macro.inputs.append(pin["name"])
                            elif pin.get("DIRECTION") == "OUTPUT":
                                macro.outputs.append(pin["name"])
                        pin = None
                    elif kind == "MACRO":
                        if macro.width is None or macro.kind is None:
                            raise ReadError(f"macro {macro.name} has no SIZE or CLASS")
                        masters[macro.name] = macro
                        macro = None
                    continue
                if words[0] == "BEGINEXT":
                    blocks.append(("BEGINEXT", None))
                    continue
                if words[0] == "ENDEXT":
                    blocks.pop()
                    continue
                if blocks and blocks[-1][0] == "BEGINEXT":
                    continue
                if words[-1] != ";":
                    name = words[1] if len(words) > 1 else words[0]
                    if words[0] in ("PORT", "OBS"):
                        name = None
                    blocks.append((words[0], unescape(name) if name else None))
                    if words[0] == "MACRO":
                        macro = Master(unescape(name))
                    elif words[0] == "PIN" and macro is not None:
                        pin = {"name": unescape(name)}
                    elif words[0] == "VIA":
                        vias[unescape(name)] = set()
                    continue
                kind, name = blocks[-1] if blocks else (None, None)
                if kind == "MACRO" and words[0] == "CLASS":
                    macro.kind = words[1]
                elif kind == "MACRO" and words[0] == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif kind == "SITE" and words[0] == "SIZE":
                    sites[name] = (float(words[1]), float(words[3]))
                elif kind == "PIN" and pin is not None and words[0] in ("DIRECTION", "USE"):
                    pin[words[0]] = words[1]
                elif kind == "VIA" and words[0] == "LAYER" and words[1] in LAYERS:
                    vias[name].add(words[1])
            except (IndexError, ValueError) as error:
                raise ReadError(f"{path}:{number}: cannot parse '{line.strip()}' ({error})")
            except ReadError as error:
                raise ReadError(f"{path}:{number}: {error}")
    if macro is not None:
        raise ReadError(f"{path}: macro {macro.name} not closed")


# the technology LEF is read for its fixed vias only, which the power grid places by name

def read_tech_vias(path, vias):
    with open_text(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^VIA\s+(\S+)[^;\n]*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)) & set(LAYERS)
        if not layers:
            raise ReadError(f"{path}: via {match.group(1)} has no metal layer")
        vias[match.group(1)] = layers


# def: statements are the words up to ';', or END and a section name

def statements(path):
    with open_text(path) as handle:
        words, first = [], 0
        for number, line in enumerate(handle, 1):
            for word in line.split():
                if word.startswith("#"):
                    break
                if not words:
                    first = number
                words.append(word)
                if word == ";" or (words[0] == "END" and len(words) == 2):
                    yield words, first
                    words = []
        if words:
            raise ReadError(f"{path}:{first}: statement not closed by ';'")


def point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise ValueError(f"expected a point at word {index}")
    return int(words[index + 1]), int(words[index + 2])


def skip_option(words, index):
    while words[index] not in ("+", ";"):
        index += 1
    return index


def parse_component(design, words, masters):
    if words[0] != "-":
        raise ValueError("item does not start with '-'")
    name, master = unescape(words[1]), unescape(words[2])
    if master not in masters:
        raise ReadError(f"component {name} has master {master}, which no LEF defines")
    component = Component(name, masters[master])
    index = 3
    while words[index] != ";":
        if words[index] != "+":
            raise ValueError(f"unexpected '{words[index]}'")
        option = words[index + 1]
        if option in PLACED:
            component.status = option
            component.x, component.y = point(words, index + 2)
            component.orient = words[index + 6]
            if component.orient not in ORIENTS:
                raise ValueError(f"unknown orientation {component.orient}")
            index += 7
        elif option == "UNPLACED":
            component.status = option
            index += 2
        elif option in ("EEQMASTER", "SOURCE", "HALO", "ROUTEHALO", "WEIGHT", "REGION", "PROPERTY",
                        "MASKSHIFT"):
            index = skip_option(words, index + 2)
        else:
            raise ValueError(f"unknown component option {option}")
    design.components[name] = component


def shape(orient, origin, corners):
    (x1, y1), (x2, y2) = (ORIENTS[orient](*corner) for corner in corners)
    return (origin[0] + min(x1, x2), origin[1] + min(y1, y2), origin[0] + max(x1, x2), origin[1] + max(y1, y2))


def parse_pin(design, words):
    if words[0] != "-":
        raise ValueError("item does not start with '-'")
    pin = Pin(unescape(words[1]))
    ports = []
    index = 2
    while words[index] != ";":
        if words[index] != "+":
            raise ValueError(f"unexpected '{words[index]}'")
        option = words[index + 1]
        index += 2
        if option == "PORT" or (option in ("LAYER", "POLYGON", "VIA") + PLACED and not ports):
            ports.append({"shapes": [], "place": None})
        if option == "PORT":
            continue
        if option in ("NET", "DIRECTION", "USE"):
            if option == "DIRECTION":
                pin.direction = words[index]
            elif option == "USE":
                pin.use = words[index]
            index += 1
        elif option == "SPECIAL":
            pin.special = True
        elif option == "LAYER":
            layer = words[index]
            if layer not in LAYERS:
                raise ValueError(f"unknown layer {layer}")
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners = [point(words, index), point(words, index + 4)]
            ports[-1]["shapes"].append((layer, corners))
            index += 8
        elif option in ("POLYGON", "VIA"):
            raise ValueError(f"pin {option} shapes are not supported")
        elif option in PLACED:
            ports[-1]["place"] = (point(words, index), words[index + 4])
            if words[index + 4] not in ORIENTS:
                raise ValueError(f"unknown orientation {words[index + 4]}")
            index += 5
        elif option in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY") \
                or option.startswith("ANTENNA"):
            index = skip_option(words, index)
        else:
            raise ValueError(f"unknown pin option {option}")
    for port in ports:
        if port["place"] is None:
            pin.placed = False
            continue
        origin, orient = port["place"]
        for layer, corners in port["shapes"]:
            pin.shapes.append((layer, shape(orient, origin, corners)))
    if not ports:
        pin.placed = False
    design.pins[pin.name] = pin
    if pin.special or pin.use in ("POWER", "GROUND"):
        for layer, _ in pin.shapes:
            design.power_wires.add(layer)
            design.power_metal.add(layer)


def via_layers(design, name, lef_vias):
    name = unescape(name)
    if name in design.vias:
        return design.vias[name]
    if name in lef_vias:
        return lef_vias[name]
    raise ReadError(f"via {name} is defined neither in the DEF nor in a LEF")


def parse_via(design, words):
    layers = set()
    for index, word in enumerate(words):
        if word in ("RECT", "POLYGON") and words[index + 1] in LAYERS:
            layers.add(words[index + 1])
        elif word == "LAYERS":
            layers.update(words[index + 1:index + 4:2])
    unknown = layers - set(LAYERS)
    if not layers or unknown:
        raise ValueError("via without known metal layers")
    design.vias[unescape(words[1])] = layers


def parse_wiring(design, words, index, lef_vias):
    while True:
        layer = words[index]
        if layer not in LAYERS:
            raise ValueError(f"unknown layer {layer}")
        int(words[index + 1])
        index += 2
        kind = None
        while words[index] == "+" and words[index + 1] in ("MASK", "SHAPE", "STYLE"):
            if words[index + 1] == "SHAPE":
                kind = words[index + 2]
            index += 3
        points = 0
        while words[index] not in ("NEW", "+", ";"):
            if words[index] == "(":
                close = words.index(")", index)
                if close - index not in (3, 4):
                    raise ValueError("malformed routing point")
                points += 1
                index = close + 1
            elif words[index] == "MASK":
                index += 2
            elif words[index] == "DO":
                index += 7
            else:
                design.power_metal.update(via_layers(design, words[index], lef_vias))
                index += 1
        if points == 0:
            raise ValueError("wire without points")
        design.power_metal.add(layer)
        # fill patches at via stacks are part of the stack, not a strap
        if points > 1 and kind != "DRCFILL":
            design.power_wires.add(layer)
        if words[index] != "NEW":
            return index
        index += 1


def parse_special_net(design, words, lef_vias):
    if words[0] != "-":
        raise ValueError("item does not start with '-'")
    index = 2
    while words[index] == "(":
        index = words.index(")", index) + 1
    while words[index] != ";":
        if words[index] != "+":
            raise ValueError(f"unexpected '{words[index]}'")
        option = words[index + 1]
        index += 2
        if option in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if option == "SHIELD":
                index += 1
            index = parse_wiring(design, words, index, lef_vias)
        elif option in ("RECT", "POLYGON"):
            layer = words[index]
            if layer not in LAYERS:
                raise ValueError(f"unknown layer {layer}")
            design.power_wires.add(layer)
            design.power_metal.add(layer)
            index = skip_option(words, index + 1)
        elif option == "VIA":
            design.power_metal.update(via_layers(design, words[index], lef_vias))
            index = skip_option(words, index + 1)
        elif option in ("USE", "SOURCE", "VOLTAGE", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT",
                        "PROPERTY", "MASK", "SHAPE", "STYLE"):
            index = skip_option(words, index)
        else:
            raise ValueError(f"unknown special net option {option}")


def parse_net(design, words):
    if words[0] != "-":
        raise ValueError("item does not start with '-'")
    name = unescape(words[1])
    if name == "MUSTJOIN":
        return
    members = []
    index = 2
    while words[index] == "(":
        close = words.index(")", index)
        if close - index < 3:
            raise ValueError("malformed connection")
        member = (unescape(words[index + 1]), unescape(words[index + 2]))
        members.append(member)
        if member[0] != "*":
            if member in design.pin_net:
                raise ReadError(f"pin {' '.join(member)} is on two nets, {design.pin_net[member]} and {name}")
            design.pin_net[member] = name
        index = close + 1
    if words[index] not in ("+", ";"):
        raise ValueError(f"unexpected '{words[index]}'")
    design.nets[name] = members


SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
            "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES")
COUNTED = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID",
              "COMPONENTMASKSHIFT")


def read_def(path, masters, sites, lef_vias):
    design = Design()
    stream = statements(path)
    for words, line in stream:
        try:
            keyword = words[0]
            if keyword == "END":
                if words[1] == "DESIGN":
                    break
                raise ValueError(f"END {words[1]} outside its section")
            if keyword in SECTIONS:
                read_section(design, path, stream, words, line, masters, lef_vias)
            elif keyword == "UNITS":
                design.dbu = int(words[3])
                for master in masters.values():
                    master.size = (round(master.width * design.dbu), round(master.height * design.dbu))
            elif keyword == "DESIGN":
                design.name = words[1]
            elif keyword == "DIEAREA":
                if len(words) != 10:
                    raise ValueError("only a rectangular DIEAREA is supported")
                design.die = point(words, 1) + point(words, 5)
            elif keyword == "ROW":
                site = words[2]
                if site not in sites:
                    raise ValueError(f"row site {site} is in no LEF")
                width, height = (round(size * (design.dbu or 0)) for size in sites[site])
                if words[5] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if len(words) > 7 and words[6] == "DO":
                    columns, rows = int(words[7]), int(words[9])
                    if len(words) > 11 and words[10] == "STEP":
                        step_x, step_y = int(words[11]), int(words[12])
                x, y = int(words[3]), int(words[4])
                design.rows.append((x, y, x + width + (columns - 1) * step_x, y + height + (rows - 1) * step_y))
            elif keyword not in STATEMENTS:
                raise ValueError(f"unknown statement {keyword}")
        except (IndexError, ValueError) as error:
            raise ReadError(f"{path}:{line}: cannot parse '{' '.join(words)[:120]}' ({error})")
    else:
        raise ReadError(f"{path}: no END DESIGN")
    if design.dbu is None:
        raise ReadError(f"{path}: no UNITS statement")
    if design.die is None:
        raise ReadError(f"{path}: no DIEAREA statement")
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if section not in design.sections:
            raise ReadError(f"{path}: no {section} section")
    return design


def read_section(design, path, stream, header, header_line, masters, lef_vias):
    section = header[0]
    design.sections.add(section)
    declared = int(header[1]) if section in COUNTED else None
    items = 0
    for words, line in stream:
        if words[0] == "END":
            if words[1] != section:
                raise ReadError(f"{path}:{line}: END {words[1]} inside {section}")
            if declared is not None and declared != items:
                raise ReadError(f"{path}:{header_line}: {section} declares {declared} items, {items} found")
            return
        try:
            if words[0] == "-":
                items += 1
            if section == "COMPONENTS":
                parse_component(design, words, masters)
            elif section == "PINS":
                parse_pin(design, words)
            elif section == "SPECIALNETS":
                parse_special_net(design, words, lef_vias)
            elif section == "NETS":
                parse_net(design, words)
            elif section == "VIAS":
                parse_via(design, words)
        except (IndexError, ValueError) as error:
            raise ReadError(f"{path}:{line}: cannot parse '{' '.join(words)[:120]}' ({error})")
        except ReadError as error:
            raise ReadError(f"{path}:{line}: {error}")
    raise ReadError(f"{path}: {section} section not closed")


# scan tracing through buffers and inverters

def scan_sinks(design, net):
    sinks = []
    pending, seen = [net], set()
    while pending:
        current = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for instance, pin in design.nets.get(current, []):
            if instance == "PIN":
                if pin.startswith("scan_out["):
                    sinks.append(("port", pin))
                continue
            component = design.components.get(instance)
            if component is None:
                continue
            master = component.master
            if master.name.startswith("SDFH") and pin == "SI":
                sinks.append(("flop", instance))
            elif master.kind == "BLOCK" and pin.startswith("scan_in["):
                sinks.append(("tile", instance, pin))
            elif master.passes_through() and pin == master.inputs[0]:
                pending.append(design.pin_net.get((instance, master.outputs[0])))
    return sinks


def trace(design, net, on_chain):
    """Follow a chain segment from a net; returns its flops and its end, or a problem."""
    flops = []
    while True:
        if net is None:
            return flops, None, "open net"
        sinks = scan_sinks(design, net)
        if not sinks:
            return flops, None, f"net {net} reaches no scan input"
        if len(sinks) > 1:
            return flops, None, f"net {net} forks into {len(sinks)} scan inputs"
        sink = sinks[0]
        if sink[0] != "flop":
            return flops, sink, None
        if sink[1] in flops:
            return flops, None, f"loop at {sink[1]}"
        flops.append(sink[1])
        on_chain[sink[1]] += 1
        net = design.pin_net.get((sink[1], "QN"))


def describe(end):
    if end is None:
        return "nothing"
    if end[0] == "port":
        return f"port {end[1]}"
    return f"{end[1]} pin {end[2]}"


def scan_ports(design):
    indices = []
    for name in design.pins:
        match = re.fullmatch(r"scan_in\[(\d+)\]", name)
        if match:
            indices.append(int(match.group(1)))
    return sorted(indices)


def coverage_check(report, design, on_chain):
    scan_flops = sorted(name for name, component in design.components.items() if component.master.name.startswith("SDFH"))
    spares = [name for name in scan_flops if is_spare(name)]
    flops = [name for name in scan_flops if not is_spare(name)]
    single = [name for name in flops if on_chain[name] == 1]
    figure = f"{len(single)} of {len(flops)} scan flops on exactly one chain"
    if spares:
        figure += f", {len(spares)} spare flops off the chains"
    missing = [name for name in flops if on_chain[name] != 1]
    chained_spares = [name for name in spares if on_chain[name]]
    if not flops:
        report.fail("scan_coverage", "no SDFH flops", "every SDFH flop on one chain")
    elif missing:
        report.fail("scan_coverage", f"{figure} (first other: {missing[0]})", "all")
    elif chained_spares:
        report.fail("scan_coverage", f"{figure}, but spare {chained_spares[0]} is on a chain", "spares off the chains")
    else:
        report.passed("scan_coverage", figure)


# checks

class Report:
    def __init__(self):
        self.results = []

    def passed(self, name, figure):
        self.results.append(True)
        print(f"PASS {name}: {figure}")

    def fail(self, name, figure, expected):
        self.results.append(False)
        print(f"FAIL {name}: {figure}, expected {expected}")

    def check(self, name, good, figure, expected):
        if good:
            self.passed(name, figure)
        else:
            self.fail(name, figure, expected)


def edge(design, box):
    x1, y1, x2, y2 = design.die
    sides = []
    if box[0] <= x1:
        sides.append("west")
    if box[2] >= x2:
        sides.append("east")
    if box[1] <= y1:
        sides.append("south")
    if box[3] >= y2:
        sides.append("north")
    return sides[0] if len(sides) == 1 else ("corner" if sides else "inside")


def pin_on(design, pin, side, layer, span=None):
    if not pin.placed or not pin.shapes:
        return False
    for shape_layer, box in pin.shapes:
        if shape_layer != layer or edge(design, box) != side:
            return False
        if span and not (span[0] <= box[0] and box[2] <= span[1]):
            return False
    return True


def pin_group_check(report, name, pins, good, what):
    bad = [pin.name for pin in pins if not good(pin)]
    figure = f"{len(pins) - len(bad)} of {len(pins)} {what}"
    if not pins:
        report.fail(name, "no such pins", what)
    elif bad:
        report.fail(name, f"{figure} (first other: {bad[0]})", "all")
    else:
        report.passed(name, figure)


def placed_check(report, design):
    loose = [name for name, component in design.components.items() if component.status not in PLACED]
    figure = f"{len(design.components) - len(loose)} of {len(design.components)} instances placed"
    if loose:
        figure += f" (first other: {loose[0]})"
    report.check("placed", bool(design.components) and not loose, figure, "all")
    return not loose


def power_check(report, design, allowed, top):
    wires = [layer for layer in LAYERS if layer in design.power_wires]
    metal = [layer for layer in LAYERS if layer in design.power_metal]
    highest = metal[-1] if metal else "none"
    figure = f"straps and rails on {' '.join(wires) or 'nothing'}, top metal {highest}"
    if allowed is None:
        report.check("power_layers", highest == top, figure, f"top metal {top}")
    else:
        good = bool(wires) and set(wires) <= set(allowed) and highest != "none" \
            and LAYERS.index(highest) <= LAYERS.index(top)
        report.check("power_layers", good, figure, f"straps and rails only on {' '.join(allowed)}, nothing above {top}")


FINAL = False


def check_tile(report, design):
    # utilization
    # fill and decap cells of a routed level are not counted, taps are
    cells = [component for component in design.components.values() if component.master.kind == "CORE"
             and not component.master.name.startswith(("FILLER", "DECAP"))]
    cell_area = sum(component.master.size[0] * component.master.size[1] for component in cells)
    core_area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in design.rows)
    low, high = TARGETS["tile_utilization_final" if FINAL else "tile_utilization"]
    if core_area:
        utilization = 100.0 * cell_area / core_area
        report.check("utilization", low <= utilization <= high, f"{utilization:.1f}% of the core",
                     f"{low:g}% to {high:g}%")
    else:
        report.fail("utilization", "no rows", f"{low:g}% to {high:g}%")

    # pins
    signals = [pin for pin in design.pins.values() if pin.signal()]
    outputs = [pin for pin in signals if re.fullmatch(r"out_data(\[\d+\])?", pin.name)]
    others = [pin for pin in signals if pin not in outputs]
    pin_group_check(report, "east_pins", others, lambda pin: pin_on(design, pin, "east", "M4"),
                    "signal pins on the east edge on M4")
    pin_group_check(report, "north_pins", outputs, lambda pin: pin_on(design, pin, "north", "M5"),
                    "out_data pins on the north edge on M5")
    stray = [pin.name for pin in signals
             if not pin.placed or not pin.shapes
             or any(edge(design, box) not in ("east", "north") for _, box in pin.shapes)]
    report.check("other_sides", not stray,
                 f"{len(stray)} signal pins off the east and north edges" + (f" (first: {stray[0]})" if stray else ""),
                 "none")
    clock = design.pins.get("clk")
    if clock is None or not pin_on(design, clock, "east", "M4"):
        report.fail("clk_position", "clk not on the east edge on M4", "the middle third of the east edge")
    else:
        bottom, top = design.die[1], design.die[3]
        centres = [(box[1] + box[3]) / 2 for _, box in clock.shapes]
        third = (top - bottom) / 3
        good = all(bottom + third <= centre <= top - third for centre in centres)
        report.check("clk_position", good, f"clk at {um(design, centres[0] - bottom):.2f} um of "
                     f"{um(design, top - bottom):.2f} um", "the middle third of the east edge")

    power_check(report, design, TARGETS["tile_power_layers"], TARGETS["tile_top_metal"])

    # scan
    chains = TARGETS["tile_chains"]
    indices = scan_ports(design)
    on_chain = Counter()
    lengths, problems = {}, []
    for chain in indices:
        flops, end, problem = trace(design, design.pin_net.get(("PIN", f"scan_in[{chain}]")), on_chain)
        if problem is None and end != ("port", f"scan_out[{chain}]"):
            problem = f"ends at {describe(end)}"
        if problem is None and not flops:
            problem = "holds no flop"
        if problem:
            problems.append(f"chain {chain}: {problem}")
        else:
            lengths[chain] = len(flops)
    figure = f"{len(lengths)} complete chains of {len(indices)}"
    if indices != list(range(chains)):
        problems.insert(0, "scan_in ports " + (" ".join(str(index) for index in indices) or "missing"))
    good = not problems
    report.check("scan_chains", good, figure + (f" ({problems[0]})" if problems else ""),
                 f"{chains} from scan_in[c] to scan_out[c]")
    coverage_check(report, design, on_chain)
    spread = TARGETS["tile_chain_spread"]
    if lengths:
        mean = sum(lengths.values()) / len(lengths)
        longest = max(lengths.values())
        report.check("scan_balance", longest <= spread * mean,
                     f"longest chain {longest} flops, {longest / mean:.2f} times the mean", f"at most {spread:g}")
    else:
        report.fail("scan_balance", "no complete chain", f"longest at most {spread:g} times the mean")

    # placement
    if placed_check(report, design):
        if design.rows:
            core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
                    max(row[2] for row in design.rows), max(row[3] for row in design.rows))
            outside = [component.name for component in design.components.values()
                       if not inside(component.box(), core)]
            report.check("inside_core", not outside,
                         f"{len(outside)} instances outside the core" + (f" (first: {outside[0]})" if outside else ""),
                         "none")
        else:
            report.fail("inside_core", "no rows", "every instance inside the core")
    else:
        report.fail("inside_core", "not every instance is placed", "every instance inside the core")


def inside(box, area):
    return area[0] <= box[0] and area[1] <= box[1] and box[2] <= area[2] and box[3] <= area[3]


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_top(report, design):
    x1, y1, x2, y2 = design.die
    aspect = (x2 - x1) / (y2 - y1)
    low, high = TARGETS["top_aspect"]
    report.check("aspect", low <= aspect <= high, f"outline {um(design, x2 - x1):.2f} by {um(design, y2 - y1):.2f} um, "
                 f"aspect {aspect:.2f}", f"{low:g} to {high:g}")
    placed_check(report, design)

    # tiles
    tiles = [design.components.get(f"u_tile_{lane}") for lane in range(LANES)]
    missing = [f"u_tile_{lane}" for lane, tile in enumerate(tiles) if tile is None or tile.status not in PLACED
               or tile.master.kind != "BLOCK"]
    if missing:
        for name in ("tile_row", "tile_orientation", "channels", "macro_centre", "macro_stacks",
                     "reduction_cells", "south_pins", "out_lanes"):
            report.fail(name, f"{missing[0]} missing or not placed as a block", f"{LANES} placed tiles")
        boxes = None
    else:
        boxes = [tile.box() for tile in tiles]
        rows = {tile.y for tile in tiles}
        ordered = all(boxes[lane][0] < boxes[lane + 1][0] for lane in range(LANES - 1))
        report.check("tile_row", len(rows) == 1 and ordered,
                     f"{len(rows)} distinct tile rows, lanes {'in' if ordered else 'out of'} order west to east",
                     "one row, lane order west to east")
        wrong = [tile.name for lane, tile in enumerate(tiles) if tile.orient != ("N" if lane % 2 == 0 else "FN")]
        report.check("tile_orientation", not wrong,
                     " ".join(tile.orient for tile in tiles) + (f" ({wrong[0]} wrong)" if wrong else ""),
                     "even lanes N, odd lanes FN")
        gaps = [(boxes[lane + 1][0] - boxes[lane][2], lane) for lane in range(LANES - 1) if lane != CENTRE[0]]
        widest, lane = max(gaps)
        narrowest = min(gaps)[0]
        limit = TARGETS["top_channel"]
        report.check("channels", um(design, widest) <= limit and narrowest >= 0,
                     f"widest {um(design, widest):.3f} um (tiles {lane} and {lane + 1}), narrowest "
                     f"{um(design, narrowest):.3f} um", f"0 to {limit:g} um")

    # register files
    centre = (boxes[CENTRE[0]][2], boxes[CENTRE[1]][0]) if boxes else None
    macros = [c for c in design.components.values() if c.master.name == "fakeregfile_64x64"]
    buffer = [c for c in macros if re.fullmatch(r"u_input_feeder\.u_buffer\.u_bank_\d+", c.name)]
    delay = [c for c in macros if re.fullmatch(r"u_delay_line\.u_delay\.u_bank_\d+", c.name)]
    if boxes:
        placed = [c for c in buffer + delay if c.status in PLACED]
        away = [c.name for c in placed if not (centre[0] <= c.box()[0] and c.box()[2] <= centre[1])]
        good = len(macros) == 6 and len(placed) == 6 and len(buffer) == 3 and len(delay) == 3 and not away
        report.check("macro_centre", good, f"{len(placed) - len(away)} of {len(macros)} register files placed "
                     f"between tiles 3 and 4, {len(buffer)} buffer and {len(delay)} delay banks"
                     + (f" (first other: {away[0]})" if away else ""), "all six, three of each stack")
        if buffer and delay and all(c.status in PLACED for c in buffer + delay):
            orients = f"buffer {' '.join(c.orient for c in buffer)}, delay {' '.join(c.orient for c in delay)}"
            good = all(c.orient == "FN" for c in buffer) and all(c.orient == "N" for c in delay)
            west = max(c.box()[2] for c in buffer) <= min(c.box()[0] for c in delay)
            report.check("macro_stacks", good and west,
                         orients + (", buffer west of delay" if west else ", buffer not west of delay"),
                         "buffer stack FN west of delay stack N")
        else:
            report.fail("macro_stacks", "stacks missing or not placed", "buffer stack FN west of delay stack N")

    # keep-out
    blocks = [c for c in design.components.values() if c.master.kind == "BLOCK" and c.status in PLACED]
    cells = [c for c in design.components.values() if c.master.kind == "CORE" and c.status in PLACED]
    blocked = []
    for block in blocks:
        box = block.box()
        blocked.extend((cell.name, block.name) for cell in cells if overlap(cell.box(), box))
    report.check("keepout", not blocked,
                 f"{len(blocked)} standard cells over a block" + (f" ({blocked[0][0]} over {blocked[0][1]})"
                                                                 if blocked else ""), "none")

    # reduction cells
    if boxes:
        channels = {("pair", pair): (2 * pair, 2 * pair + 1) for pair in range(LANES // 2)}
        channels.update({("quad", quad): (2 + 2 * quad, 3 + 2 * quad) for quad in range(LANES // 4)})
        found = Counter()
        outside = []
        for name, component in design.components.items():
            match = re.match(r"u_gradient_reduce\.u_(pair|quad)_(\d+)", name)
            if not match:
                continue
            key = (match.group(1), int(match.group(2)))
            found[key] += 1
            west, east = channels.get(key, (None, None))
            if west is None or component.status not in PLACED:
                outside.append(name)
                continue
            box = component.box()
            if not (boxes[west][2] <= box[0] and box[2] <= boxes[east][0]):
                outside.append(name)
        empty = [f"{kind}_{index}" for kind, index in channels if not found[(kind, index)]]
        total = sum(found.values())
        figure = f"{total - len(outside)} of {total} reduction cells in their channels"
        if outside:
            figure += f" (first other: {outside[0]})"
        if empty:
            figure += f" (no cells of {' '.join(empty)})"
        report.check("reduction_cells", not outside and not empty, figure, "all, in every channel")

    # pins
    signals = [pin for pin in design.pins.values() if pin.signal()]
    west = [pin for pin in signals if pin.name in ("clk", "axi_clk", "rst_n", "axi_rst_n")
            or pin.name.startswith(("s_axi_", "scan_"))]
    south = [pin for pin in signals if pin.name.startswith("in_")]
    north = [pin for pin in signals if pin.name.startswith("out_")]
    pin_group_check(report, "west_pins", west, lambda pin: pin_on(design, pin, "west", "M4"),
                    "clock, reset, AXI and scan pins on the west edge on M4")
    if centre:
        pin_group_check(report, "south_pins", south, lambda pin: pin_on(design, pin, "south", "M5", centre),
                        "input pins on the south edge on M5 under the centre")
    pin_group_check(report, "north_pins", north, lambda pin: pin_on(design, pin, "north", "M5"),
                    "output pins on the north edge on M5")
    if boxes:
        def over_lane(pin):
            if pin.name == "out_valid":
                return pin_on(design, pin, "north", "M5", centre)
            match = re.fullmatch(r"out_data\[(\d+)\]", pin.name)
            if not match or int(match.group(1)) // 32 >= LANES:
                return False
            box = boxes[int(match.group(1)) // 32]
            return pin_on(design, pin, "north", "M5", (box[0], box[2]))
        pin_group_check(report, "out_lanes", north, over_lane, "output pins over their lane or the centre")
    strays = [pin.name for pin in signals if pin not in west + south + north]
    report.check("pins_known", not strays,
                 f"{len(strays)} pins outside the west, south and north groups"
                 + (f" (first: {strays[0]})" if strays else ""), "none")

    power_check(report, design, None, TARGETS["top_metal"])

    # scan
    chains, tile_chains = TARGETS["top_chains"], TARGETS["top_tile_chains"]
    indices = scan_ports(design)
    on_chain = Counter()
    problems, complete, top_flops = [], 0, 0
    for chain in indices:
        if chain < tile_chains:
            pair, bit = divmod(chain, TILE_CHAINS)
            first, second = f"u_tile_{2 * pair}", f"u_tile_{2 * pair + 1}"
            segments = [(("PIN", f"scan_in[{chain}]"), ("tile", first, f"scan_in[{bit}]")),
                        ((first, f"scan_out[{bit}]"), ("tile", second, f"scan_in[{bit}]")),
                        ((second, f"scan_out[{bit}]"), ("port", f"scan_out[{chain}]"))]
        else:
            segments = [(("PIN", f"scan_in[{chain}]"), ("port", f"scan_out[{chain}]"))]
        problem = None
        for start, goal in segments:
            flops, end, problem = trace(design, design.pin_net.get(start), on_chain)
            top_flops += len(flops)
            if problem is None and end != goal:
                origin = f"port {start[1]}" if start[0] == "PIN" else f"{start[0]} pin {start[1]}"
                problem = f"from {origin} reaches {describe(end)}, not {describe(goal)}"
            if problem:
                problems.append(f"chain {chain}: {problem}")
                break
        if problem is None:
            complete += 1
    figure = f"{complete} complete chains of {len(indices)}, {top_flops} top flops"
    if indices != list(range(chains)):
        problems.insert(0, "scan_in ports " + (" ".join(str(index) for index in indices) or "missing"))
    good = not problems
    report.check("scan_chains", good, figure + (f" ({problems[0]})" if problems else ""),
                 f"{chains}, chains 0 to {tile_chains - 1} through tile pairs")
    coverage_check(report, design, on_chain)


def check_signal_layers(report, setting, limits_path):
    if not setting or not limits_path:
        raise ReadError("--signal-layers and --limits go together")
    match = re.fullmatch(r"M(\d)-M(\d)", setting)
    if not match:
        raise ReadError(f"signal layers {setting!r} are not of the form M2-M5")
    try:
        with open(limits_path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReadError(f"{limits_path}: {error}")
    top_layer = limits.get("routing", {}).get("top_layer")
    if not top_layer or not re.fullmatch(r"M\d", top_layer):
        raise ReadError(f"{limits_path} gives no [routing] top_layer")
    low, high = int(match.group(1)), int(match.group(2))
    report.check("signal_layers", 1 <= low <= high and f"M{high}" == top_layer,
                 f"signals routed on {setting}", f"a top layer of {top_layer}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("lane_tile", "pol_tracker"))
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="*", default=[], help="tile and macro LEFs")
    parser.add_argument("--signal-layers", help="the flow's signal routing layers, as M2-M5")
    parser.add_argument("--final", action="store_true", help="a routed level: utilization against the final target")
    parser.add_argument("--limits", help="the level's limits file, whose [routing] top_layer binds")
    parser.add_argument("--used", help="change list whose 'use' lines name the spares that a change took")
    args = parser.parse_args()

    global FINAL
    FINAL = args.final
    report = Report()
    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise ReadError("FLOW_HOME is not set, so the standard-cell LEFs cannot be found")
        if args.used:
            USED_SPARES.update(read_used(args.used))
        masters, sites, vias = {}, {}, {}
        read_tech_vias(os.path.join(flow_home, TECH_LEF), vias)
        for path in [os.path.join(flow_home, KIT_LEF.format(flavour)) for flavour in KIT_FLAVOURS] + args.lef:
            read_lef(path, masters, sites, vias)
        design = read_def(args.def_file, masters, sites, vias)
        if design.name != args.level:
            raise ReadError(f"{args.def_file} holds design {design.name}, not {args.level}")
        if args.level == "lane_tile":
            check_tile(report, design)
        else:
            check_top(report, design)
        if args.signal_layers or args.limits:
            check_signal_layers(report, args.signal_layers, args.limits)
    except ReadError as error:
        report.fail("read", str(error), "a readable DEF and LEFs")
    failed = report.results.count(False)
    print(f"{len(report.results) - failed} passed, {failed} failed")
    return 1 if failed or not report.results else 0


if __name__ == "__main__":
    sys.exit(main())
