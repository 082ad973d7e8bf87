#!/usr/bin/env python3
"""Write a typical-only timing model of the register-file macro, with no power groups.

The pins come from the macro's LEF and the timing from the kit's abstract Liberty. The kit's view carries
internal and leakage power of its own, which sign-off would count on top of the specification's figure
for each macro, so the model keeps only what timing reads.
"""

import argparse
import os
import re
import sys
from pathlib import Path

SCRIPT = "scripts/regfile_liberty.py"


class ModelError(Exception):
    pass


# liberty syntax

class Value:
    def __init__(self, text, quoted):
        self.text = text
        self.quoted = quoted

    def __repr__(self):
        return f'"{self.text}"' if self.quoted else self.text


class Attribute:
    def __init__(self, name, values, complex_form, line):
        self.name = name
        self.values = values
        self.complex_form = complex_form
        self.line = line


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.items = []

    def name(self):
        return self.names[0].text if self.names else ""


TOKEN = re.compile(r'''
    (?P<space>[ \t\r\f]+|\\\r?\n) |
    (?P<newline>\n) |
    (?P<comment>/\*.*?\*/) |
    (?P<string>"(?:[^"\\\n]|\\.|\\\n)*") |
    (?P<punct>[{}():;,]) |
    (?P<word>[^\s{}():;,"\\]+)
''', re.VERBOSE | re.DOTALL)


def tokenize(text, source):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError(f"{source}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        body = match.group()
        if kind == "string":
            tokens.append(("string", body[1:-1].replace("\\\n", ""), line))
        elif kind == "word" and body.startswith("/*"):
            raise ModelError(f"{source}:{line}: a comment is not closed")
        elif kind in ("punct", "word"):
            tokens.append((kind, body, line))
        line += body.count("\n")
        position = match.end()
    return tokens


class LibertyParser:
    def __init__(self, text, source):
        self.source = source
        self.tokens = tokenize(text, source)
        self.at = 0

    def fail(self, message, line=None):
        if line is None:
            line = self.tokens[min(self.at, len(self.tokens) - 1)][2] if self.tokens else 1
        raise ModelError(f"{self.source}:{line}: {message}")

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else ("end", "", None)

    def take(self, kind=None, text=None):
        token = self.peek()
        if token[0] == "end":
            self.fail("unexpected end of file")
        if (kind and token[0] != kind) or (text is not None and token[1] != text):
            self.fail(f"expected {text or kind}, found {token[1]!r}")
        self.at += 1
        return token

    def value(self):
        kind, text, _ = self.take()
        if kind not in ("word", "string"):
            self.fail(f"expected a value, found {text!r}")
        return Value(text, kind == "string")

    def parse(self):
        root = self.statement()
        if not isinstance(root, Group) or root.kind != "library":
            self.fail("the file does not hold one library group", 1)
        if self.peek()[0] != "end":
            self.fail(f"text after the library group: {self.peek()[1]!r}")
        return root

    def statement(self):
        _, name, line = self.take("word")
        kind, text, _ = self.peek()
        if text == ":":
            self.take()
            value = self.value()
            if self.peek()[1] == ";":
                self.take()
            return Attribute(name, [value], False, line)
        if text != "(":
            self.fail(f"expected ':' or '(' after {name}, found {text!r}")
        self.take()
        values = []
        while self.peek()[1] != ")":
            values.append(self.value())
            if self.peek()[1] == ",":
                self.take()
            elif self.peek()[1] != ")":
                self.fail(f"expected ',' or ')' in {name}, found {self.peek()[1]!r}")
        self.take()
        if self.peek()[1] == "{":
            self.take()
            group = Group(name, values, line)
            while self.peek()[1] != "}":
                if self.peek()[0] == "end":
                    self.fail(f"group {name} opened on line {line} is not closed")
                group.items.append(self.statement())
            self.take()
            return group
        if self.peek()[1] == ";":
            self.take()
        return Attribute(name, values, True, line)


# model of what timing reads

NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")

# dropped without a word: power, and the kit file's own revision stamp
POWER_ATTRIBUTES = {"leakage_power_unit", "default_cell_leakage_power", "default_leakage_power_density",
                    "cell_leakage_power"}
POWER_GROUPS = {"power_lut_template", "internal_power", "leakage_power"}
STAMP_ATTRIBUTES = {"revision", "date", "comment"}

LIBRARY_SIMPLE = [
    "delay_model", "time_unit", "voltage_unit", "current_unit", "pulling_resistance_unit",
    "nom_process", "nom_temperature", "nom_voltage",
    "default_fanout_load", "default_inout_pin_cap", "default_input_pin_cap", "default_output_pin_cap",
    "default_max_transition", "default_operating_conditions",
    "slew_derate_from_library",
    "slew_lower_threshold_pct_fall", "slew_upper_threshold_pct_fall",
    "slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_rise",
    "input_threshold_pct_fall", "input_threshold_pct_rise",
    "output_threshold_pct_fall", "output_threshold_pct_rise",
]
LIBRARY_COMPLEX = ["technology", "capacitive_load_unit", "library_features"]
REQUIRED_UNITS = ["time_unit", "capacitive_load_unit", "voltage_unit"]
OPERATING_KEYS = ["process", "temperature", "voltage", "tree_type"]
TEMPLATE_VARIABLES = {"input_net_transition", "total_output_net_capacitance", "related_pin_transition",
                      "constrained_pin_transition", "input_transition_time", "related_out_total_output_net_capacitance"}
TYPE_KEYS = ["base_type", "data_type", "bit_width", "bit_from", "bit_to", "downto"]
CELL_SIMPLE = ["area", "interface_timing", "dont_touch", "dont_use", "is_macro_cell"]
PIN_SIMPLE = ["bus_type", "direction", "capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance",
              "max_transition", "clock", "min_period", "min_pulse_width_high", "min_pulse_width_low"]
TIMING_SIMPLE = ["related_pin", "timing_type", "timing_sense"]
TIMING_TYPES = {"combinational", "rising_edge", "falling_edge", "setup_rising", "setup_falling", "hold_rising",
                "hold_falling", "recovery_rising", "recovery_falling", "removal_rising", "removal_falling",
                "min_pulse_width", "minimum_period"}
DELAY_TABLES = ["cell_rise", "cell_fall", "rise_transition", "fall_transition"]
CONSTRAINT_TABLES = ["rise_constraint", "fall_constraint"]
CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
               "recovery_falling", "removal_rising", "removal_falling"}
DIRECTIONS = {"input", "output", "inout"}


def number(value, where):
    if not NUMBER.match(value.text):
        raise ModelError(f"{where}: {value.text!r} is not a number")
    return value.text


def numbers(value, where):
    parts = [part.strip() for part in value.text.split(",")]
    if not parts or any(not NUMBER.match(part) for part in parts):
        raise ModelError(f"{where}: cannot read the numbers {value.text!r}")
    return parts


def sort_items(group, source, simple, complex_names=(), groups=(), dropped_groups=()):
    """Split a group's items into known attributes and subgroups; anything else stops the run."""
    attributes = {}
    subgroups = []
    for item in group.items:
        where = f"{source}:{item.line}"
        if isinstance(item, Attribute):
            if item.name in POWER_ATTRIBUTES or item.name in STAMP_ATTRIBUTES:
                continue
            if item.complex_form and item.name in complex_names:
                value = item.values
            elif not item.complex_form and item.name in simple:
                value = item.values[0]
            else:
                raise ModelError(f"{where}: no rule for attribute {item.name} in {group.kind} {group.name()}")
            # the kit's header repeats default_input_pin_cap, so a repeat is taken when it agrees
            if item.name in attributes and repr(attributes[item.name]) != repr(value):
                raise ModelError(f"{where}: {item.name} is given twice, with different values, "
                                 f"in {group.kind} {group.name()}")
            attributes[item.name] = value
        else:
            if item.kind in POWER_GROUPS or item.kind in dropped_groups:
                continue
            if item.kind not in groups:
                raise ModelError(f"{where}: no rule for group {item.kind} in {group.kind} {group.name()}")
            subgroups.append(item)
    return attributes, subgroups


class Table:
    def __init__(self, kind, template, indices, rows):
        self.kind = kind
        self.template = template
        self.indices = indices
        self.rows = rows


class Arc:
    def __init__(self, related, timing_type, sense, tables):
        self.related = related
        self.timing_type = timing_type
        self.sense = sense
        self.tables = tables


class Pin:
    def __init__(self, name, is_bus):
        self.name = name
        self.is_bus = is_bus
        self.attributes = {}
        self.memory_access = []
        self.arcs = []
        self.line = 0

    @property
    def direction(self):
        return self.attributes["direction"].text


class Library:
    def __init__(self):
        self.simple = {}
        self.complex = {}
        self.operating = []
        self.templates = []
        self.types = {}
        self.cell = None
        self.cell_attributes = {}
        self.memory = None
        self.pins = []


def read_table(group, templates, source):
    where = f"{source}:{group.line}"
    if len(group.names) != 1:
        raise ModelError(f"{where}: {group.kind} names no template")
    template = group.names[0].text
    attributes, _ = sort_items(group, source, [], ["index_1", "index_2", "index_3", "values"])
    if "values" not in attributes:
        raise ModelError(f"{where}: {group.kind} has no values")
    if template == "scalar":
        variables, template_indices = [], []
    else:
        if template not in templates:
            raise ModelError(f"{where}: {group.kind} uses the unknown template {template}")
        variables, template_indices = templates[template]
    indices = []
    for axis in range(len(variables)):
        key = f"index_{axis + 1}"
        if key in attributes:
            indices.append(numbers(attributes[key][0], where))
        else:
            indices.append(template_indices[axis])
    if any(f"index_{axis + 1}" in attributes for axis in range(len(variables), 3)):
        raise ModelError(f"{where}: {group.kind} has more indices than its template {template}")
    rows = [numbers(row, where) for row in attributes["values"]]
    if len(variables) <= 1:
        width = len(indices[0]) if indices else 1
        if len(rows) != 1 or len(rows[0]) != width:
            raise ModelError(f"{where}: {group.kind} values do not match its {width} index points")
    elif len(variables) == 2:
        if len(rows) != len(indices[0]) or any(len(row) != len(indices[1]) for row in rows):
            raise ModelError(f"{where}: {group.kind} values are not {len(indices[0])} by {len(indices[1])}")
    else:
        raise ModelError(f"{where}: three-dimensional tables are not handled")
    return Table(group.kind, template, indices, rows)


def read_arc(group, templates, source):
    where = f"{source}:{group.line}"
    attributes, tables = sort_items(group, source, TIMING_SIMPLE, (), DELAY_TABLES + CONSTRAINT_TABLES)
    for key in ("related_pin", "timing_type"):
        if key not in attributes:
            raise ModelError(f"{where}: timing group without {key}")
    timing_type = attributes["timing_type"].text
    if timing_type not in TIMING_TYPES:
        raise ModelError(f"{where}: timing_type {timing_type} is not handled")
    allowed = CONSTRAINT_TABLES if timing_type in CHECK_TYPES else DELAY_TABLES
    kinds = [table.kind for table in tables]
    if any(kind not in allowed for kind in kinds) or len(set(kinds)) != len(kinds) or not kinds:
        raise ModelError(f"{where}: tables {kinds} do not suit timing_type {timing_type}")
    sense = attributes.get("timing_sense")
    return Arc(attributes["related_pin"].text, timing_type, sense.text if sense else None,
               [read_table(table, templates, source) for table in tables])


def read_liberty(path, cell_name):
    source = str(path)
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ModelError(f"cannot read {path}: {error.strerror}")
    root = LibertyParser(text, source).parse()
    library = Library()

    # library level
    library_groups = ["operating_conditions", "lu_table_template", "type", "cell"]
    attributes, groups = sort_items(root, source, LIBRARY_SIMPLE, LIBRARY_COMPLEX, library_groups)
    for key in REQUIRED_UNITS:
        if key not in attributes:
            raise ModelError(f"{source}: the library gives no {key}")
    library.simple = {key: value for key, value in attributes.items() if key in LIBRARY_SIMPLE}
    library.complex = {key: value for key, value in attributes.items() if key in LIBRARY_COMPLEX}

    templates = {}
    cells = []
    for group in groups:
        where = f"{source}:{group.line}"
        if group.kind == "operating_conditions":
            values, _ = sort_items(group, source, OPERATING_KEYS)
            library.operating.append((group.name(), values))
        elif group.kind == "lu_table_template":
            values, _ = sort_items(group, source, ["variable_1", "variable_2", "variable_3"],
                                   ["index_1", "index_2", "index_3"])
            variables = []
            for axis in (1, 2, 3):
                if f"variable_{axis}" in values:
                    variable = values[f"variable_{axis}"].text
                    if variable not in TEMPLATE_VARIABLES:
                        raise ModelError(f"{where}: template variable {variable} is not handled")
                    variables.append(variable)
            indices = [numbers(values[f"index_{axis + 1}"][0], where) for axis in range(len(variables))
                       if f"index_{axis + 1}" in values]
            if len(indices) not in (0, len(variables)):
                raise ModelError(f"{where}: template {group.name()} has {len(variables)} variables "
                                 f"and {len(indices)} indices")
            templates[group.name()] = (variables, indices or [[]] * len(variables))
            library.templates.append((group.name(), variables, indices))
        elif group.kind == "type":
            values, _ = sort_items(group, source, TYPE_KEYS)
            for key in ("bit_width", "bit_from", "bit_to"):
                if key not in values:
                    raise ModelError(f"{where}: bus type {group.name()} has no {key}")
                number(values[key], where)
            width = int(values["bit_width"].text)
            first, last = int(values["bit_from"].text), int(values["bit_to"].text)
            if abs(first - last) + 1 != width:
                raise ModelError(f"{where}: bus type {group.name()} is {width} bits wide but runs {first} to {last}")
            library.types[group.name()] = values
        else:
            cells.append(group)

    matching = [cell for cell in cells if cell.name() == cell_name]
    if len(matching) != 1:
        raise ModelError(f"{source}: expected one cell {cell_name}, found {len(matching)} "
                         f"(cells: {', '.join(cell.name() for cell in cells) or 'none'})")
    cell = matching[0]
    library.cell = cell_name
    default_conditions = library.simple.get("default_operating_conditions")
    if default_conditions and default_conditions.text not in [name for name, _ in library.operating]:
        raise ModelError(f"{source}: default_operating_conditions {default_conditions.text} is not defined")

    # cell level
    attributes, groups = sort_items(cell, source, CELL_SIMPLE, (), ["memory", "pin", "bus"])
    library.cell_attributes = attributes
    for group in groups:
        where = f"{source}:{group.line}"
        if group.kind == "memory":
            library.memory, _ = sort_items(group, source, ["type", "address_width", "word_width"])
            continue
        pin = Pin(group.name(), group.kind == "bus")
        pin.line = group.line
        values, subgroups = sort_items(group, source, PIN_SIMPLE, (), ["timing", "memory_read", "memory_write"])
        pin.attributes = values
        if "direction" not in values or values["direction"].text not in DIRECTIONS:
            raise ModelError(f"{where}: {group.kind} {pin.name} has no direction of {sorted(DIRECTIONS)}")
        if pin.is_bus != ("bus_type" in values):
            raise ModelError(f"{where}: only a bus takes bus_type ({group.kind} {pin.name})")
        if pin.is_bus and values["bus_type"].text not in library.types:
            raise ModelError(f"{where}: bus {pin.name} uses the unknown type {values['bus_type'].text}")
        for key in ("capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance", "max_transition",
                    "min_period", "min_pulse_width_high", "min_pulse_width_low"):
            if key in values:
                number(values[key], where)
        if pin.direction == "input" and "capacitance" not in values:
            raise ModelError(f"{where}: input {pin.name} has no capacitance")
        for subgroup in subgroups:
            if subgroup.kind == "timing":
                pin.arcs.append(read_arc(subgroup, templates, source))
            else:
                keys = ["address"] + (["clocked_on"] if subgroup.kind == "memory_write" else [])
                access, _ = sort_items(subgroup, source, keys)
                pin.memory_access.append((subgroup.kind, access))
        library.pins.append(pin)

    names = [pin.name for pin in library.pins]
    if len(set(names)) != len(names):
        raise ModelError(f"{source}: cell {cell_name} names a pin twice")
    known = set(names)
    for pin in library.pins:
        for arc in pin.arcs:
            if arc.related not in known:
                raise ModelError(f"{source}:{pin.line}: {pin.name} is timed against {arc.related}, "
                                 f"which the cell lacks")
        for kind, access in pin.memory_access:
            for key, value in access.items():
                if value.text not in known:
                    raise ModelError(f"{source}:{pin.line}: {kind} of {pin.name} names {value.text}, "
                                     f"which the cell lacks")
    return library


# lef pins

def read_lef(path, cell_name):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ModelError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", "", text)
    bus_bits = "[]"
    match = re.search(r'^\s*BUSBITCHARS\s+"(..)"\s*;', text, re.MULTILINE)
    if match:
        bus_bits = match.group(1)
    words = text.split()
    try:
        start = next(index for index in range(len(words) - 1)
                     if words[index] == "MACRO" and words[index + 1] == cell_name)
    except StopIteration:
        raise ModelError(f"{path}: no MACRO {cell_name}")

    pins = {}
    index = start + 2
    while index < len(words):
        word = words[index]
        if word == "END" and index + 1 < len(words) and words[index + 1] == cell_name:
            break
        if word == "PIN":
            name = words[index + 1]
            fields = {}
            index += 2
            while index + 1 < len(words) and not (words[index] == "END" and words[index + 1] == name):
                if words[index] in ("DIRECTION", "USE"):
                    fields[words[index]] = words[index + 1]
                index += 1
            if index + 1 >= len(words):
                raise ModelError(f"{path}: PIN {name} has no END")
            if name in pins:
                raise ModelError(f"{path}: PIN {name} appears twice")
            if "DIRECTION" not in fields:
                raise ModelError(f"{path}: PIN {name} has no DIRECTION")
            pins[name] = (fields["DIRECTION"].lower(), fields.get("USE", "SIGNAL").upper())
        index += 1
    else:
        raise ModelError(f"{path}: MACRO {cell_name} has no END")

    # bus bits grouped by bus name; supply pins have no counterpart, as the kit's view has no pg_pin
    scalars = {}
    buses = {}
    bit = re.compile(re.escape(bus_bits[0]) + r"(\d+)" + re.escape(bus_bits[1]) + "$")
    for name, (direction, use) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if direction not in DIRECTIONS:
            raise ModelError(f"{path}: PIN {name} has the direction {direction.upper()}, which is not handled")
        match = bit.search(name)
        if match:
            buses.setdefault(name[:match.start()], {})[int(match.group(1))] = direction
        else:
            scalars[name] = direction
    for name in set(scalars) & set(buses):
        raise ModelError(f"{path}: {name} is both a pin and a bus")
    return scalars, buses


def compare_pins(library, scalars, buses, lef_path, lib_path):
    faults = []
    for pin in library.pins:
        if pin.is_bus:
            if pin.name not in buses:
                faults.append(f"bus {pin.name} is in the Liberty but not in the LEF")
                continue
            bus_type = library.types[pin.attributes["bus_type"].text]
            first, last = int(bus_type["bit_from"].text), int(bus_type["bit_to"].text)
            expected = set(range(min(first, last), max(first, last) + 1))
            bits = buses[pin.name]
            if set(bits) != expected:
                missing = sorted(expected - set(bits))
                extra = sorted(set(bits) - expected)
                faults.append(f"bus {pin.name} has bits {min(first, last)} to {max(first, last)} in the Liberty;"
                              f" the LEF lacks {missing} and adds {extra}")
            wrong = sorted(index for index, direction in bits.items() if direction != pin.direction)
            if wrong:
                faults.append(f"bus {pin.name} is {pin.direction} in the Liberty, not so in the LEF at bits {wrong}")
        else:
            if pin.name not in scalars:
                faults.append(f"pin {pin.name} is in the Liberty but not in the LEF")
            elif scalars[pin.name] != pin.direction:
                faults.append(f"pin {pin.name} is {pin.direction} in the Liberty and {scalars[pin.name]} in the LEF")
    named = {pin.name for pin in library.pins}
    for name in sorted(set(scalars) - named):
        faults.append(f"pin {name} is in the LEF but not in the Liberty")
    for name in sorted(set(buses) - named):
        faults.append(f"bus {name} is in the LEF but not in the Liberty")
    if faults:
        raise ModelError(f"{lef_path} and {lib_path} disagree:\n  " + "\n  ".join(faults))


# writer

def text_of(value):
    if value.quoted:
        return f'"{value.text}"'
    return value.text


class Writer:
    def __init__(self):
        self.lines = []
        self.depth = 0

    def line(self, text=""):
        self.lines.append("  " * self.depth + text if text else "")

    def simple(self, key, value):
        self.line(f"{key} : {text_of(value)};")

    def complex(self, key, values):
        self.line(f"{key} ({', '.join(text_of(value) for value in values)});")

    def open(self, kind, name=""):
        self.line(f"{kind} ({name}) {{")
        self.depth += 1

    def close(self):
        self.depth -= 1
        self.line("}")


def write_table(writer, table):
    writer.open(table.kind, table.template)
    for axis, points in enumerate(table.indices, 1):
        writer.line(f'index_{axis} ("{", ".join(points)}");')
    rows = ", ".join(f'"{", ".join(row)}"' for row in table.rows)
    writer.line(f"values ({rows});")
    writer.close()


def write_model(library, library_name, sources):
    writer = Writer()
    writer.line(f"/* generated by {SCRIPT} from {' and '.join(sources)}: typical timing only, no power */")
    writer.open("library", library_name)

    # units and conditions
    for key in LIBRARY_COMPLEX:
        if key in library.complex and key != "library_features":
            writer.complex(key, library.complex[key])
    for key in LIBRARY_SIMPLE:
        if key in library.simple and key != "default_operating_conditions":
            writer.simple(key, library.simple[key])
    for name, values in library.operating:
        writer.open("operating_conditions", name)
        for key in OPERATING_KEYS:
            if key in values:
                writer.simple(key, values[key])
        writer.close()
    if "default_operating_conditions" in library.simple:
        writer.simple("default_operating_conditions", library.simple["default_operating_conditions"])
    if "library_features" in library.complex:
        writer.complex("library_features", library.complex["library_features"])

    # table templates and bus types
    for name, variables, indices in library.templates:
        writer.open("lu_table_template", name)
        for axis, variable in enumerate(variables, 1):
            writer.line(f"variable_{axis} : {variable};")
        for axis, points in enumerate(indices, 1):
            writer.line(f'index_{axis} ("{", ".join(points)}");')
        writer.close()
    for name, values in library.types.items():
        writer.open("type", name)
        for key in TYPE_KEYS:
            if key in values:
                writer.simple(key, values[key])
        writer.close()

    # the cell
    writer.open("cell", library.cell)
    for key in CELL_SIMPLE:
        if key in library.cell_attributes:
            writer.simple(key, library.cell_attributes[key])
    if library.memory:
        writer.open("memory")
        for key in ("type", "address_width", "word_width"):
            if key in library.memory:
                writer.simple(key, library.memory[key])
        writer.close()
    for pin in library.pins:
        writer.open("bus" if pin.is_bus else "pin", pin.name)
        for key in PIN_SIMPLE:
            if key in pin.attributes:
                writer.simple(key, pin.attributes[key])
        for kind, access in pin.memory_access:
            writer.open(kind)
            for key, value in access.items():
                writer.simple(key, value)
            writer.close()
        for arc in pin.arcs:
            writer.open("timing")
            writer.line(f'related_pin : "{arc.related}";')
            writer.line(f"timing_type : {arc.timing_type};")
            if arc.sense:
                writer.line(f"timing_sense : {arc.sense};")
            for table in arc.tables:
                write_table(writer, table)
            writer.close()
        writer.close()
    writer.close()
    writer.close()
    return "\n".join(writer.lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, type=Path, help="the macro's LEF")
    parser.add_argument("--lib", required=True, type=Path, help="the kit's abstract Liberty")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--cell", default="fakeregfile_64x64")
    parser.add_argument("--library-name", default=None, help="default: the cell's name with _typical")
    options = parser.parse_args(argv)

    try:
        scalars, buses = read_lef(options.lef, options.cell)
        library = read_liberty(options.lib, options.cell)
        compare_pins(library, scalars, buses, options.lef, options.lib)
        text = write_model(library, options.library_name or f"{options.cell}_typical",
                           [options.lef.name, options.lib.name])
    except ModelError as error:
        print(f"regfile_liberty: {error}", file=sys.stderr)
        return 1

    # written under a temporary name first, so a failed run leaves no model behind that make would take
    options.out.parent.mkdir(parents=True, exist_ok=True)
    partial = options.out.with_name(options.out.name + ".partial")
    partial.write_text(text)
    os.replace(partial, options.out)
    arcs = sum(len(pin.arcs) for pin in library.pins)
    print(f"regfile_liberty: {options.out}: cell {options.cell}, {len(library.pins)} pins and buses, {arcs} arcs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
