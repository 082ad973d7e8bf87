#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV)")
HOLD = re.compile(r"^HB|^hold\d")
PORT_BUFFER = re.compile(r"^(input|output)\d+$|^scan_out_\d+_buffer$")
REPAIR = re.compile(r"^(rebuffer|load_slew|split|wire|max_cap|max_length|buffer)\d+$")
FILL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KINDS = ("clock tree", "registers", "logic", "repair buffers", "hold cells", "port buffers", "spares", "macros")


class BadInput(Exception):
    pass


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*)\bendmodule\b", text, re.S)
    if not body:
        raise BadInput(f"{path}: no module")
    inputs, outputs, instances = set(), set(), {}
    for statement in body.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output"):
            for name in re.sub(r"\[[^\]]*\]", "", words[1]).split(","):
                (inputs if words[0] == "input" else outputs).add(name.strip())
            continue
        if words[0] in ("wire", "assign"):
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise BadInput(f"{path}: unparsed statement {statement[:80]!r}")
        cell, name, pins = found.groups()
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", pins):
            nets = [net.lstrip("\\") for net in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", expression)]
            if len(nets) == 1:
                connections[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    connections[f"{pin}[{index}]"] = net
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        raise BadInput(f"{path}: no instances")
    return inputs, outputs, instances


def read_macro_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro, block in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            pins = re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", block)
            if not pins:
                raise BadInput(f"{path}: macro {macro} has no pin directions")
            outputs[macro] = {re.sub(r"\[\d+\]$", "", pin) for pin, direction in pins if direction == "OUTPUT"}
    return outputs


def read_places(path):
    places = {}
    with open(path) as handle:
        text = handle.read()
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not block:
        raise BadInput(f"{path}: no COMPONENTS")
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for name, x, y in re.findall(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block.group(1), re.M):
        places[name.replace("\\", "")] = (int(x) / scale, int(y) / scale)
    return places


def read_power(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        need = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
        if not reader.fieldnames or any(name not in reader.fieldnames for name in need):
            raise BadInput(f"{path}: lacks the columns {', '.join(need)}")
        for number, row in enumerate(reader, start=2):
            try:
                values = [float(row[name]) for name in need[2:]]
            except (TypeError, ValueError):
                raise BadInput(f"{path}:{number}: a power figure is no number") from None
            rows[row["instance"].replace("\\", "")] = (row["cell"], values)
    if not rows:
        raise BadInput(f"{path}: no instance")
    return rows


def unit_of(name, level):
    if "." in name:
        return name.split(".", 1)[0]
    if "/" in name:
        return name.split("/", 1)[0]
    return None


class Design:
    def __init__(self, inputs, outputs, instances, macro_outputs, clock_ports):
        self.instances = instances
        self.outputs = outputs
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            macro = macro_outputs.get(cell)
            for pin, net in pins.items():
                out = re.sub(r"\[\d+\]$", "", pin) in macro if macro is not None else pin in OUTPUT_PINS
                if out:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.macros = set(name for name, (cell, pins) in instances.items() if cell in macro_outputs)
        self.clock = self.clock_network(clock_ports)

    def output_nets(self, name):
        cell, pins = self.instances[name]
        return [net for pin, net in pins.items() if self.driver.get(net) == (name, pin)]

    def clock_network(self, ports):
        seen = set()
        stack = list(ports)
        while stack:
            net = stack.pop()
            for name, pin in self.loads.get(net, []):
                cell = self.instances[name][0]
                through = BUFFER.match(cell) or (GATE.match(cell) and pin == "CLK")
                if through and name not in seen:
                    seen.add(name)
                    stack.extend(self.output_nets(name))
        return seen

    def register(self, name):
        return bool(REGISTER.match(self.instances[name][0]))

    def cone_units(self):
        # units that each cell's output reaches, through logic up to registers, macros and output ports
        memo = {}
        for start in self.instances:
            if start in memo or self.register(start) or start in self.macros:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in memo:
                    continue
                followers = []
                reached = set()
                for net in self.output_nets(name):
                    if re.sub(r"\[\d+\]$", "", net) in self.outputs:
                        reached.add("output ports")
                    for load, pin in self.loads.get(net, []):
                        if self.register(load):
                            reached.add(unit_of(load, None) or "other registers")
                        elif load in self.macros:
                            reached.add(unit_of(load, None) or load)
                        else:
                            followers.append(load)
                if not expanded:
                    pending = [follower for follower in followers if follower not in memo]
                    if pending:
                        stack.append((name, True))
                        stack.extend((follower, False) for follower in pending)
                        continue
                for follower in followers:
                    reached |= memo.get(follower, set())
                memo[name] = reached
        return memo


def kind_of(design, name, cell):
    if name in design.macros:
        return "macros"
    if name in design.clock or GATE.match(cell):
        return "clock tree"
    if name.startswith("spare_"):
        return "spares"
    if REGISTER.match(cell):
        return "registers"
    if HOLD.match(cell) or HOLD.match(name):
        return "hold cells"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if REPAIR.match(name):
        return "repair buffers"
    return "logic"


def tile_unit(name):
    found = re.match(r"(u_tile)_\d+$", name)
    return "lane tiles" if found else name


def main():
    parser = argparse.ArgumentParser(description="Power of a level by unit and kind, from the sign-off power table.")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--power", required=True, help="per-instance power table of the sign-off power check")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the span of repaired nets")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the macros inside the level")
    parser.add_argument("--macro-mw", nargs="*", default=[], help="CELL=MW for macros that the table gives no power")
    parser.add_argument("--clock-ports", nargs="+", default=["clk"])
    parser.add_argument("--nets", type=int, default=12, help="repaired nets to list")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    try:
        inputs, outputs, instances = read_netlist(arguments.netlist)
        macro_outputs = read_macro_outputs(arguments.lef)
        power = read_power(arguments.power)
        places = read_places(arguments.def_file)
        macro_mw = {}
        for item in arguments.macro_mw:
            cell, _, value = item.partition("=")
            macro_mw[cell] = float(value)
    except (OSError, BadInput, ValueError, UnicodeDecodeError) as error:
        print(f"unreadable: {error}")
        return 1

    design = Design(inputs, outputs, instances, macro_outputs, arguments.clock_ports)
    missing = [name for name, (cell, pins) in instances.items() if name not in power and not FILL.match(cell)]
    if missing:
        print(f"unreadable: {len(missing)} netlist instances have no power, such as {missing[0]}")
        return 1
    cones = design.cone_units()

    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    total = 0.0
    for name, (cell, values) in power.items():
        if FILL.match(cell):
            continue
        if name not in instances:
            print(f"unreadable: {name} of the power table is not in the netlist")
            return 1
        internal, switching, leakage, watts = values
        if name in design.macros and cell in macro_mw:
            watts = macro_mw[cell] / 1e3
            internal, switching, leakage = watts, 0.0, 0.0
        kind = kind_of(design, name, cell)
        row = by_kind[kind]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        total += watts
        if kind in ("clock tree", "macros"):
            units = {tile_unit(name) if kind == "macros" else "clock"}
        elif kind == "registers" or kind == "spares":
            units = {unit_of(name, None) or kind}
        else:
            units = cones.get(name) or {"unloaded"}
        units = {tile_unit(unit) for unit in units}
        for unit in units:
            by_unit[unit][kind] += watts / len(units)

    title = f" ({arguments.title})" if arguments.title else ""
    print(f"power by kind{title}, total {total * 1e3:.2f} mW")
    print(f"{'kind':<16}{'cells':>8}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}")
    for kind in KINDS:
        if kind not in by_kind:
            continue
        count, internal, switching, leakage = by_kind[kind]
        print(f"{kind:<16}{count:>8}{internal * 1e3:>10.3f}{switching * 1e3:>11.3f}{leakage * 1e3:>9.4f}"
              f"{(internal + switching + leakage) * 1e3:>9.3f}")
    print()
    print(f"power by unit{title} in mW (logic shared by several units is split evenly)")
    shown = [kind for kind in KINDS if any(kind in row for row in by_unit.values())]
    print(f"{'unit':<22}" + "".join(f"{kind:>15}" for kind in shown) + f"{'total':>10}")
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        row = by_unit[unit]
        print(f"{unit:<22}" + "".join(f"{row.get(kind, 0.0) * 1e3:>15.3f}" for kind in shown)
              + f"{sum(row.values()) * 1e3:>10.3f}")

    # repaired nets: each chain of repair buffers with the net it buffers, its span and its power
    chains = collections.defaultdict(lambda: [0, 0.0, [], set()])
    for name, (cell, values) in power.items():
        if name not in instances or kind_of(design, name, cell) != "repair buffers":
            continue
        source = name
        for _ in range(200):
            net = instances[source][1].get("A")
            driver = design.driver.get(net)
            if driver is None or kind_of(design, driver[0], instances[driver[0]][0]) != "repair buffers":
                break
            source = driver[0]
        root_net = instances[source][1].get("A", "?")
        chain = chains[root_net]
        chain[0] += 1
        chain[1] += values[3]
        chain[2].append(places.get(name))
        chain[3] = cones.get(source) or {"unloaded"}
    print()
    print(f"repaired nets{title}: {len(chains)} nets carry {sum(chain[0] for chain in chains.values())} repair buffers, "
          f"{sum(chain[1] for chain in chains.values()) * 1e3:.3f} mW")
    routes = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for net, (count, watts, spots, reached) in chains.items():
        spots = [spot for spot in spots if spot]
        span = (max(x for x, y in spots) - min(x for x, y in spots)) if spots else 0.0
        route = routes[(source_of(design, net), " ".join(sorted({tile_unit(unit) for unit in reached})))]
        route[0] += 1
        route[1] += count
        route[2] += watts
        route[3] = max(route[3], span)
    print(f"{'from':<22}{'to':<34}{'nets':>6}{'buffers':>8}{'mW':>8}{'widest um':>10}")
    for (source, target), (nets, count, watts, span) in sorted(routes.items(), key=lambda item: -item[1][2]):
        if watts * 1e3 < 0.05:
            continue
        print(f"{source[:21]:<22}{target[:33]:<34}{nets:>6}{count:>8}{watts * 1e3:>8.3f}{span:>10.1f}")
    print()
    print(f"{'net':<48}{'buffers':>8}{'mW':>8}{'span um':>9}")
    for net, (count, watts, spots, reached) in sorted(chains.items(), key=lambda item: -item[1][1])[:arguments.nets]:
        spots = [spot for spot in spots if spot]
        span = (max(x for x, y in spots) - min(x for x, y in spots)) if spots else 0.0
        print(f"{net[:47]:<48}{count:>8}{watts * 1e3:>8.3f}{span:>9.1f}")
    return 0


def source_of(design, net):
    # the unit of the register or macro that drives a net, directly or through one gate
    driver = design.driver.get(net)
    if driver is None:
        return "input ports"
    for level in range(2):
        name = driver[0]
        if name in design.macros:
            return tile_unit(unit_of(name, None) or name)
        if design.register(name):
            return unit_of(name, None) or "registers"
        if level == 0:
            inputs = [pin_net for pin, pin_net in design.instances[name][1].items()
                      if design.driver.get(pin_net) != (name, pin)]
            drivers = [design.driver.get(pin_net) for pin_net in inputs]
            drivers = [found for found in drivers if found]
            if len(drivers) != 1:
                return "logic"
            driver = drivers[0]
    return "logic"


if __name__ == "__main__":
    sys.exit(main())
