#!/usr/bin/env python3
"""Checks of a block's hand-off views against its routed layout and its flat timing."""
import argparse
import csv
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import ReadError, edge, interface, read_def  # noqa: E402

PLACE_TOLERANCE_UM = 0.01
OUTLINE_TOLERANCE_UM = 0.001
# the top's models stand on the tile's own, which differ from the tile's netlist by a few ps at its pins
ARC_TOLERANCE_PS = 10.0

# interfaces of the timing check: (port interface, direction)
ARC_INTERFACES = {
    "core_in": ("core data in", "input"),
    "core_out": ("core data out", "output"),
    "axi_in": ("AXI", "input"),
    "axi_out": ("AXI", "output"),
    "scan_in": ("scan", "input"),
    "scan_out": ("scan", "output"),
}
CHECKS = {"input": ("setup", "hold"), "output": ("late", "early")}
TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "late": "rising_edge", "early": "rising_edge"}
CHECK_TYPES = {
    "setup": ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling"),
    "hold": ("hold_rising", "hold_falling", "removal_rising", "removal_falling"),
}


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, passed, line, details=()):
        print(f"{line}: {'PASS' if passed else 'FAIL'}")
        for detail in details:
            print(f"  {detail}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed or not self.passed else 0


# lef

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}


def read_lef(path):
    """The first macro of a LEF: size, origin and each pin's direction, use and shapes."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise ReadError(f"cannot open {path}: {error.strerror}") from None
    macro = None
    pin = None
    layer = None
    blocks = []
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        head = words[0]
        try:
            if head == "MACRO" and macro is None:
                macro = Macro(words[1])
                blocks.append("MACRO")
            elif macro is None:
                continue
            elif head == "END":
                if not blocks:
                    break
                closed = blocks.pop()
                if closed == "PIN":
                    pin = None
                elif closed == "MACRO":
                    break
            elif head == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro.pins[words[1]] = pin
                blocks.append("PIN")
            elif head in ("PORT", "OBS"):
                blocks.append(head)
                layer = None
            elif head == "SIZE":
                macro.size = (float(words[1]), float(words[3]))
            elif head == "ORIGIN":
                macro.origin = (float(words[1]), float(words[2]))
            elif pin is not None and head == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and head == "USE":
                pin["use"] = words[1]
            elif head == "LAYER":
                layer = words[1]
            elif head == "RECT" and blocks and blocks[-1] == "PORT" and pin is not None:
                coordinates = words[3:] if words[1] == "MASK" else words[1:]
                values = [float(value) for value in coordinates if value != ";"]
                if len(values) != 4 or layer is None:
                    raise ValueError("malformed RECT")
                x1, y1, x2, y2 = values
                pin["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        except (IndexError, ValueError) as error:
            raise ReadError(f"{path}:{number}: {error}") from None
    if macro is None or macro.size is None:
        raise ReadError(f"{path} holds no macro with a size")
    return macro


def read_sources(path):
    try:
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReadError(f"cannot read {path}: {error}") from None
    sources = settings.get("power", {}).get("sources", {})
    points = [(net, layer, float(x), float(y)) for net, entries in sources.items() for layer, x, y in entries]
    if not points:
        raise ReadError(f"{path} lists no power sources")
    return points


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def check_lef(arguments):
    results = Results()
    try:
        block = read_def(arguments.def_file)
        macro = read_lef(arguments.lef)
        sources = read_sources(arguments.sources) if arguments.sources else []
    except ReadError as error:
        results.report(False, f"unreadable: {error}")
        return results.finish()

    # outline
    left, bottom, right, top = block.die
    width, height = right - left, top - bottom
    same = (macro.name == block.name and macro.origin == (0.0, 0.0)
            and abs(macro.size[0] - width) <= OUTLINE_TOLERANCE_UM and abs(macro.size[1] - height) <= OUTLINE_TOLERANCE_UM)
    results.report(same, f"{block.name} outline: LEF {macro.name} {macro.size[0]:.3f} x {macro.size[1]:.3f} um, "
                         f"DEF {width:.3f} x {height:.3f} um")

    # signal pins, in the block's own coordinates
    outline = (0.0, 0.0, macro.size[0], macro.size[1])
    def_pins = {name: pin for name, pin in block.pins.items() if pin.signal()}
    lef_pins = {name: pin for name, pin in macro.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    problems = []
    for name in sorted(set(lef_pins) - set(def_pins)):
        problems.append(f"{name}: in the LEF only")
    for name in sorted(def_pins):
        pin = def_pins[name]
        if name not in lef_pins:
            problems.append(f"{name}: missing from the LEF")
            continue
        abstract = lef_pins[name]
        if not abstract["shapes"]:
            problems.append(f"{name}: no shape in the LEF")
            continue
        routed_layer, routed_box = pin.shapes[0]
        routed_box = (routed_box[0] - left, routed_box[1] - bottom, routed_box[2] - left, routed_box[3] - bottom)
        layer, box = abstract["shapes"][0]
        routed_edge = edge(routed_box, (0.0, 0.0, width, height))
        abstract_edge = edge(box, outline)
        (x, y), (routed_x, routed_y) = centre(box), centre(routed_box)
        if abstract["direction"] != pin.direction:
            problems.append(f"{name}: direction {abstract['direction']} in the LEF, {pin.direction} in the DEF")
        if sorted({shape[0] for shape in abstract["shapes"]}) != sorted({shape[0] for shape in pin.shapes}):
            problems.append(f"{name}: layer {layer} in the LEF, {routed_layer} in the DEF")
        if abstract_edge != routed_edge:
            problems.append(f"{name}: {abstract_edge} edge in the LEF, {routed_edge} in the DEF")
        if max(abs(x - routed_x), abs(y - routed_y)) > PLACE_TOLERANCE_UM:
            problems.append(f"{name}: at {x:.3f}, {y:.3f} um in the LEF, {routed_x:.3f}, {routed_y:.3f} um in the DEF")
    results.report(not problems and bool(def_pins),
                   f"{block.name} signal pins: {len(def_pins)} in the DEF, {len(lef_pins)} in the LEF, "
                   f"{len(problems)} {'difference' if len(problems) == 1 else 'differences'} "
                   f"(place within {PLACE_TOLERANCE_UM:g} um)", problems[:20])

    # supply pins at the feed points
    if sources:
        missing = []
        for net, layer, x, y in sources:
            pin = macro.pins.get(net)
            shapes = pin["shapes"] if pin and pin["use"] in ("POWER", "GROUND") else []
            if not any(shape_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                       for shape_layer, box in shapes):
                missing.append(f"{net} {layer} {x:.3f}, {y:.3f} um: no {net} pin there")
        nets = sorted({net for net, layer, x, y in sources})
        results.report(not missing, f"{block.name} supply pins: {len(sources)} feed points of "
                                    f"{os.path.basename(arguments.sources)} on {', '.join(nets)}", missing[:20])
    return results.finish()


# liberty

TOKENS = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot open {path}: {error.strerror}") from None
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKENS.findall(text)
    root = Group("file", [])
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
                if not stack:
                    raise ReadError(f"{path}: unbalanced braces")
                continue
            if token == ";":
                index += 1
                continue
            following = tokens[index + 1]
            if following == ":":
                stack[-1].attributes[token] = unquote(tokens[index + 2])
                index += 3
            elif following == "(":
                end = tokens.index(")", index)
                values = [unquote(word) for word in tokens[index + 2:end] if word != ","]
                index = end + 1
                if index < len(tokens) and tokens[index] == "{":
                    group = Group(token, values)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index += 1
                else:
                    stack[-1].complex.setdefault(token, []).append(values)
            else:
                raise ReadError(f"{path}: unexpected {token} {following}")
    except (IndexError, ValueError):
        raise ReadError(f"{path}: ends inside a statement") from None
    if len(stack) != 1:
        raise ReadError(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ReadError(f"{path} holds no library")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0], {}) if group.arguments else {}
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        self.indices = []
        for number in (1, 2):
            own = group.complex.get(f"index_{number}")
            index = numbers(own[0][0]) if own else template.get(f"index_{number}")
            if index is not None:
                self.indices.append(index)
        self.variables = self.variables[:len(self.indices)]
        self.values = [numbers(row) for row in group.complex["values"][0]]
        if not self.indices:
            if len(self.values) != 1 or len(self.values[0]) != 1:
                raise ReadError(f"table {group.kind} has values but no index")
        elif len(self.indices) == 1:
            self.values = [[value] for value in sum(self.values, [])]
            if len(self.values) != len(self.indices[0]):
                raise ReadError(f"table {group.kind} does not match its index")
        elif len(self.values) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in self.values):
            raise ReadError(f"table {group.kind} does not match its indices")

    def at(self, quantities):
        """Linear in each index, extended past its ends."""
        if not self.indices:
            return self.values[0][0]
        points = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in quantities:
                raise ReadError(f"no value for the table variable {variable}")
            points.append(segment(index, quantities[variable]))
        (low, high, share) = points[0]
        if len(points) == 1:
            return self.values[low][0] * (1 - share) + self.values[high][0] * share
        low_2, high_2, share_2 = points[1]
        def row(number):
            return self.values[number][low_2] * (1 - share_2) + self.values[number][high_2] * share_2
        return row(low) * (1 - share) + row(high) * share


def segment(index, value):
    if len(index) == 1:
        return 0, 0, 0.0
    low = 0
    while low < len(index) - 2 and value > index[low + 1]:
        low += 1
    return low, low + 1, (value - index[low]) / (index[low + 1] - index[low])


class Model:
    def __init__(self, library):
        self.templates = {}
        for template in library.children("lu_table_template"):
            entry = dict(template.attributes)
            for number in (1, 2):
                if f"index_{number}" in template.complex:
                    entry[f"index_{number}"] = numbers(template.complex[f"index_{number}"][0][0])
            self.templates[template.arguments[0]] = entry
        cells = library.children("cell")
        if len(cells) != 1:
            raise ReadError("the library does not hold exactly one cell")
        self.cell = cells[0].arguments[0]
        self.pins = {}
        pending = list(cells[0].groups)
        while pending:
            group = pending.pop()
            if group.kind == "pin":
                self.pins[group.arguments[0]] = group
            elif group.kind == "bus":
                pending.extend(group.groups)

    def ports(self, direction):
        return [name for name, pin in self.pins.items() if pin.attributes.get("direction") == direction]

    def has_arc(self, port, check):
        """Whether the model times the port for the check; any arc of an output serves both of its checks."""
        pin = self.pins.get(port)
        if pin is None:
            return False
        timings = pin.children("timing")
        if check in ("late", "early"):
            return bool(timings)
        return any(timing.attributes.get("timing_type") in CHECK_TYPES[check] for timing in timings)

    def arc(self, port, clock, check, transition, clock_slew, port_slew, load):
        """The model's figure for one check of a port, or None where it has no arc."""
        pin = self.pins.get(port)
        if pin is None:
            return None
        table_name = {"setup": "constraint", "hold": "constraint", "late": "cell", "early": "cell"}[check]
        table_name = f"{transition}_{table_name}" if table_name == "constraint" else f"cell_{transition}"
        for timing in pin.children("timing"):
            if timing.attributes.get("related_pin") != clock:
                continue
            if timing.attributes.get("timing_type") != TIMING_TYPES[check]:
                continue
            # the earliest delays stand in the groups with a condition
            if check in ("late", "early") and ("sdf_cond" in timing.attributes) != (check == "early"):
                continue
            tables = timing.children(table_name)
            if not tables:
                continue
            capacitance = float(pin.attributes.get("capacitance", 0.0))
            quantities = {
                "related_pin_transition": clock_slew,
                "constrained_pin_transition": port_slew,
                "input_net_transition": clock_slew,
                "total_output_net_capacitance": capacitance + load,
            }
            return Table(tables[0], self.templates).at(quantities)
        return None


def tcl_words(line):
    """A Tcl command split into words, keeping braced and bracketed groups whole."""
    found = []
    current = ""
    depth = 0
    for character in line:
        if character in "{[":
            depth += 1
        elif character in "}]":
            depth -= 1
        if character.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += character
    if current:
        found.append(current)
    return found


def port_patterns(value):
    """The name patterns of a get_ports, all_inputs or all_outputs argument, or None for other objects."""
    if value in ("[all_inputs]", "[all_outputs]"):
        return [re.compile(".*")]
    found = re.fullmatch(r"\[get_ports\s+(.+)\]", value, re.S)
    if not found:
        if re.match(r"\[(get_clocks|get_pins|get_cells|get_nets|all_clocks|all_registers)\b", value):
            return None
        raise ValueError(f"cannot tell which ports {value} names")
    names = found.group(1).strip()
    braced = names.startswith("{") and names.endswith("}")
    if braced:
        names = names[1:-1]
    elif "$" in names or "[" in names.replace("\\[", ""):
        raise ValueError(f"cannot tell which ports {value} names")
    patterns = []
    for name in names.split():
        if not braced:
            name = name.replace("\\", "")
        patterns.append(re.compile(re.escape(name).replace(r"\*", ".*").replace(r"\?", ".")))
    return patterns


class Constraints:
    """The cell derates, which the timing tools apply to the model's delay arcs, and the port checks that a
    false path or a case analysis cuts."""

    def __init__(self):
        self.derates = {"early": 1.0, "late": 1.0}
        self.cuts = []

    def cut(self, port, direction, check):
        # a Liberty delay arc serves both checks, so an output cut on one side is untimed on both
        checks = ("late", "early") if direction == "output" else (check,)
        return any(side in (None, direction) and any(one in cut_checks for one in checks)
                   and any(pattern.fullmatch(port) for pattern in patterns)
                   for side, cut_checks, patterns in self.cuts)


def read_constraints(path):
    constraints = Constraints()
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot open {path}: {error.strerror}") from None
    for match in re.finditer(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*$", text, re.M):
        constraints.derates[match.group(1)] = float(match.group(2))

    # commands, each with the number of its first line
    commands = []
    pending = None
    for number, line in enumerate(text.split("\n"), 1):
        if pending is None:
            pending = (number, "")
        pending = (pending[0], pending[1] + " " + line.rstrip().removesuffix("\\"))
        if not line.rstrip().endswith("\\"):
            commands.append(pending)
            pending = None
    if pending is not None:
        commands.append(pending)

    for number, command in commands:
        parts = tcl_words(command.strip())
        if not parts or parts[0] not in ("set_false_path", "set_case_analysis"):
            continue
        try:
            # a constant port is timed in neither direction
            if parts[0] == "set_case_analysis":
                patterns = port_patterns(parts[-1])
                if patterns:
                    constraints.cuts.append((None, ("setup", "hold", "late", "early"), patterns))
                continue

            options = {}
            index = 1
            while index < len(parts):
                option = parts[index]
                if option in ("-setup", "-hold"):
                    options[option] = True
                    index += 1
                elif option in ("-from", "-to", "-through", "-comment"):
                    options[option] = parts[index + 1]
                    index += 2
                else:
                    raise ValueError(f"{option} is not read by this check")
            # only a cut of a port's own paths, whatever they reach, counts here
            if "-through" in options or ("-from" in options) == ("-to" in options):
                continue
            side, value = ("input", options["-from"]) if "-from" in options else ("output", options["-to"])
            patterns = port_patterns(value)
            if patterns is None:
                continue
            setup, hold = ("setup", "late"), ("hold", "early")
            if options.get("-setup") == options.get("-hold"):
                checks = setup + hold
            else:
                checks = setup if options.get("-setup") else hold
            constraints.cuts.append((side, checks, patterns))
        except IndexError:
            raise ReadError(f"{path}:{number}: {parts[0]} ends without a value") from None
        except ValueError as error:
            raise ReadError(f"{path}:{number}: {error}") from None
    return constraints


def read_ports(path):
    columns = ("port", "direction", "clock", "check", "transition", "figure_ps", "clock_slew_ps", "port_slew_ps", "load_ff")
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            missing = [name for name in columns if name not in (reader.fieldnames or [])]
            if missing:
                raise ReadError(f"{path} lacks the columns {', '.join(missing)}")
            rows = []
            for number, row in enumerate(reader, start=2):
                try:
                    values = [float(row[name]) for name in ("figure_ps", "clock_slew_ps", "port_slew_ps", "load_ff")]
                except (TypeError, ValueError):
                    raise ReadError(f"{path}:{number}: a figure is no number") from None
                if not all(math.isfinite(value) for value in values):
                    raise ReadError(f"{path}:{number}: a figure is no number")
                rows.append({"port": row["port"], "direction": row["direction"], "clock": row["clock"],
                             "check": row["check"], "transition": row["transition"], "figure": values[0],
                             "clock_slew": values[1], "port_slew": values[2], "load": values[3]})
    except OSError as error:
        raise ReadError(f"cannot open {path}: {error.strerror}") from None
    if not rows:
        raise ReadError(f"{path} holds no port")
    return rows


def bit_order(port):
    base, _, index = port.partition("[")
    index = index.rstrip("]")
    return (base, int(index) if index.isdigit() else -1, index)


def compare(results, label, chosen, model, derates, extra):
    """Every flat figure against the model's arc, with the worst port of each shown."""
    missing = []
    for row in chosen:
        value = model.arc(row["port"], row["clock"], row["check"], row["transition"],
                          row["clock_slew"], row["port_slew"], row["load"])
        if value is None:
            missing.append(f"{row['port']} {row['transition']} ({row['clock']}): no arc in the model")
        else:
            row["model"] = value * (derates[row["check"]] if row["check"] in ("late", "early") else 1.0)
    if missing:
        results.report(False, f"{label}: {len(missing)} of {len(chosen)} figures without an arc", missing[:20])
        return

    def line(row):
        difference = row["model"] - row["figure"]
        return (f"{row['port']} {row['transition']} ({row['clock']}): flat {row['figure']:.1f} ps, "
                f"model {row['model']:.1f} ps, difference {difference:+.1f} ps"
                f"{'' if abs(difference) <= ARC_TOLERANCE_PS else ' FAIL'}")

    pick = min if chosen[0]["check"] == "early" else max
    worst = [pick(chosen, key=lambda row: (row["figure"], row["port"])),
             pick(chosen, key=lambda row: (row["model"], row["port"]))]
    shown = worst if worst[0] is not worst[1] else worst[:1]
    off = [row for row in chosen if abs(row["model"] - row["figure"]) > ARC_TOLERANCE_PS]
    details = [line(row) for row in shown]
    details += [line(row) for row in off if not any(row is other for other in shown)][:20]
    details += [f"{port}: an arc in the model but no flat figure" for port in extra]
    results.report(not off and not extra, f"{label}: {len(chosen)} figures, each within {ARC_TOLERANCE_PS:g} ps", details)


def check_liberty(arguments):
    results = Results()
    try:
        model = Model(read_liberty(arguments.lib))
        rows = read_ports(arguments.ports)
        constraints = read_constraints(arguments.sdc)
    except ReadError as error:
        results.report(False, f"unreadable: {error}")
        return results.finish()

    title = arguments.title or os.path.basename(arguments.lib)
    for key in arguments.interfaces:
        if key not in ARC_INTERFACES:
            results.report(False, f"{title}: no interface {key}")
            continue
        name, direction = ARC_INTERFACES[key]
        ports = sorted({row["port"] for row in rows if row["direction"] == direction and interface(row["port"]) == name}
                       | {port for port in model.ports(direction) if interface(port) == name}, key=bit_order)
        for check in CHECKS[direction]:
            label = f"{title} {key.replace('_', ' ')} {check}"

            # ports the mode does not time carry no arc
            untimed = [port for port in ports if constraints.cut(port, direction, check)]
            if untimed:
                carrying = [port for port in untimed if model.has_arc(port, check)]
                results.report(not carrying, f"{label}: {len(untimed)} {'port' if len(untimed) == 1 else 'ports'} "
                                             f"cut by the constraints, {len(carrying)} with an arc",
                               [f"{port}: an arc for a check that the constraints cut" for port in carrying[:20]])

            # the others agree with the flat timing
            chosen = [row for row in rows if row["direction"] == direction and row["check"] == check
                      and interface(row["port"]) == name and row["port"] not in untimed]
            figured = {row["port"] for row in chosen}
            extra = [port for port in ports if port not in untimed and port not in figured and model.has_arc(port, check)]
            if not chosen:
                if extra or not untimed:
                    results.report(False, f"{label}: no flat figure",
                                   [f"{port}: an arc in the model but no flat figure" for port in extra[:20]])
                continue
            compare(results, label, chosen, model, constraints.derates, extra)
    return results.finish()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef", help="outline and pins of a LEF abstract against the routed DEF")
    lef.add_argument("lef")
    lef.add_argument("def_file")
    lef.add_argument("--sources", help="sign-off configuration whose [power] sources need supply pins")
    liberty = commands.add_parser("liberty", help="arcs of a timing model against the flat timing of the ports")
    liberty.add_argument("lib")
    liberty.add_argument("ports", help="port figures of flow/flat_timing.tcl")
    liberty.add_argument("--sdc", required=True, help="the mode's constraints, for the cell derates and the cut ports")
    liberty.add_argument("--interfaces", nargs="+", required=True, choices=sorted(ARC_INTERFACES))
    liberty.add_argument("--title", help="name of the mode and corner in the report")
    arguments = parser.parse_args()
    if arguments.command == "lef":
        return check_lef(arguments)
    return check_liberty(arguments)


if __name__ == "__main__":
    sys.exit(main())
