#!/usr/bin/env python3
"""Metal-only change of a routed netlist, made with its spare cells.

Both netlists are simulated on the same random patterns (eco_patch.py). A register input whose pattern
differs is a changed sink, and a register of the new netlist that the routed one lacks takes a spare
flop. The functions that the change may use are the nets at the edge of the new netlist's changed cones,
wherever the routed netlist carries them or their complement. For each register group of changed sinks,
every net behind them is tried as the cut: its loads towards the group are driven by a new net, whose
required pattern follows from simulating the group's cone with that net at 0 and at 1. The cut that one
spare gate, or two, can drive from the allowed functions wins, the fewest cells first. The spares are the
nearest unused ones of the spare map to the cells that they connect to. The whole patched netlist is
simulated again at the end and must match the new one at every sink.
"""
import argparse
import csv
import itertools
import re
import sys
from collections import defaultdict

import numpy

from eco_patch import (MASK, Netlist, Simulation, evaluator, function, is_kit_cell, is_register, logic_depth,
                       read_directions, read_functions, sinks, switching)

# spare gates, their input pins and functions on bit-parallel patterns
GATES = {
    "NAND2": (("A", "B"), lambda a, b: ~(a & b) & MASK),
    "NOR2": (("A", "B"), lambda a, b: ~(a | b) & MASK),
    "XOR2": (("A", "B"), lambda a, b: (a ^ b) & MASK),
    "XNOR2": (("A", "B"), lambda a, b: ~(a ^ b) & MASK),
    "AOI21": (("A1", "A2", "B"), lambda a1, a2, b: ~((a1 & a2) | b) & MASK),
    "OAI21": (("A1", "A2", "B"), lambda a1, a2, b: ~((a1 | a2) & b) & MASK),
}
FIRST_LEVEL = ("NAND2", "NOR2", "XOR2", "XNOR2")
PLAIN_GATES = {"NAND2", "NOR2", "AOI21", "OAI21"}
MAX_GATE_LOADS = 2
STRONG_BUFFER = "BUFx4"
# a required pattern is trusted only where at least this many patterns decide it
MIN_CARE = 64
# nets behind a group's sinks that are tried as cuts
CUT_DEPTH = 16


def fail(message):
    raise SystemExit(f"eco_spares: {message}")


def read_places(def_path):
    """Origin of every placed component, in database units; the spare map's centres lie within a cell of it."""
    places = {}
    text = open(def_path).read()
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for statement in section.split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if name and place:
            places[name.group(1).replace("\\", "")] = (int(place.group(1)), int(place.group(2)))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return places, units


def read_spares(path):
    rows = []
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines):
        rows.append(row)
    return rows


class Model:
    """The routed netlist with its patterns, edited as the change is made."""

    def __init__(self, netlist, outputs, simulation):
        self.netlist = netlist
        self.outputs = outputs
        self.simulation = simulation
        self.value = simulation.values(netlist, outputs)
        self.depth = logic_depth(netlist, outputs)

    def cell_value(self, name, overrides, memo):
        master, pins = self.netlist.cells[name]
        out_pin = next(pin for pin in pins if pin in self.outputs[master])
        key = (master, out_pin)
        compiled = self.simulation.compiled.setdefault(key, evaluator(self.simulation.functions[key]))
        arguments = {}
        for pin, net in pins.items():
            if pin in self.outputs[master]:
                continue
            arguments[pin] = overrides[(name, pin)] if (name, pin) in overrides else self.net_value(net, overrides, memo)
        for symbol in re.findall(r"[A-Za-z_]\w*", self.simulation.functions[key]):
            arguments.setdefault(symbol, 0)
        return compiled(arguments)

    def net_value(self, net, overrides, memo):
        if net in memo:
            return memo[net]
        if net not in self.affected:
            return self.value.get(net, 0)
        name, _ = self.netlist.driver[net]
        result = self.cell_value(name, overrides, memo)
        memo[net] = result
        return result

    def forward(self, pins):
        """Nets and sinks downstream of the given load pins, through combinational cells."""
        nets = set()
        reached = set()
        stack = list(pins)
        while stack:
            name, pin = stack.pop()
            master, cell_pins = self.netlist.cells[name]
            if not is_kit_cell(master) or is_register(master):
                if pin not in ("CLK", "SE", "SI"):
                    reached.add((name, pin))
                continue
            for out_pin, net in cell_pins.items():
                if out_pin in self.outputs[master] and net not in nets:
                    nets.add(net)
                    stack.extend(self.netlist.loads.get(net, []))
        return nets, reached

    def sink_values(self, pins, value, sinks_of_interest):
        self.affected, _ = self.forward(pins)
        overrides = {pin: value for pin in pins}
        memo = {}
        result = {}
        for name, pin in sinks_of_interest:
            if (name, pin) in overrides:
                result[(name, pin)] = value
            else:
                result[(name, pin)] = self.net_value(self.netlist.cells[name][1][pin], overrides, memo)
        return result


def requirement(model, pins, targets):
    """Pattern and care mask that a new net on the pins must carry so that every sink meets its target."""
    low = model.sink_values(pins, 0, list(targets))
    high = model.sink_values(pins, MASK, list(targets))
    allow_high = MASK
    allow_low = MASK
    for sink, target in targets.items():
        allow_high &= ~(high[sink] ^ target) & MASK
        allow_low &= ~(low[sink] ^ target) & MASK
    if (~allow_high & ~allow_low) & MASK:
        return None
    care = allow_high ^ allow_low
    return allow_high & care, care


def solve_pin(gate, fixed, free_index, required, care):
    """Pattern and care that the free input of a gate must carry, the other inputs given."""
    pins, evaluate = GATES[gate]
    arguments = list(fixed)
    arguments.insert(free_index, 0)
    low = evaluate(*arguments)
    arguments[free_index] = MASK
    high = evaluate(*arguments)
    ok_high = ~((high ^ required) & care) & MASK
    ok_low = ~((low ^ required) & care) & MASK
    if (~ok_high & ~ok_low) & MASK:
        return None
    free_care = ok_high ^ ok_low
    return ok_high & free_care, free_care


def matches(value, required, care):
    return ((value ^ required) & care) == 0


WORDS = (MASK.bit_length() + 63) // 64


def words(value):
    return numpy.frombuffer(value.to_bytes(WORDS * 8, "little"), dtype=numpy.uint64)


def first_match(table, required, care):
    """Index of the first row of a pattern table that meets the required pattern where care is set."""
    if table.shape[0] == 0:
        return None
    care_words = words(care)
    wrong = numpy.bitwise_and(numpy.bitwise_xor(table, words(required)), care_words)
    hits = numpy.flatnonzero(~wrong.any(axis=1))
    return int(hits[0]) if hits.size else None


class Search:
    """Expressions of one or two spare gates over the allowed functions."""

    def __init__(self, functions):
        # functions: list of (source, value), a source being a routed net or a new register's output
        self.functions = functions
        self.first_level = None
        self.gates = set(GATES)
        self.excluded = set()
        self.cache = {}
        self.first_cache = {}

    def table(self):
        """Allowed functions outside the excluded nets, as a pattern table."""
        key = frozenset(self.excluded)
        if self.cache.get("key") != key:
            functions = [item for item in self.functions if item[0] not in self.excluded]
            table = numpy.array([words(value) for _, value in functions], dtype=numpy.uint64).reshape(-1, WORDS)
            self.cache = {"key": key, "functions": (functions, table)}
        return self.cache["functions"]

    def first_table(self):
        key = (frozenset(self.excluded), frozenset(self.gates))
        if self.first_cache.get("key") != key:
            chosen = [(expression, value) for expression, value in self.first
                      if expression[0] in self.gates | {"INV"} and self.excluded.isdisjoint(expression[1:])]
            table = numpy.array([words(value) for _, value in chosen], dtype=numpy.uint64).reshape(-1, WORDS)
            self.first_cache = {"key": key, "table": ([expression for expression, _ in chosen], table)}
        return self.first_cache["table"]

    @property
    def first(self):
        if self.first_level is not None:
            return self.first_level
        self.first_level = []
        functions = self.functions
        for gate in FIRST_LEVEL:
            for (source_a, value_a), (source_b, value_b) in itertools.combinations(functions, 2):
                self.first_level.append(((gate, source_a, source_b), GATES[gate][1](value_a, value_b)))
        for source, value in functions:
            self.first_level.append((("INV", source), ~value & MASK))
        return self.first_level

    def leaf(self, required, care, level):
        """An allowed function, or at level 2 a first-level gate, that meets the pattern."""
        if bin(care).count("1") < MIN_CARE:
            return None
        functions, table = self.table()
        index = first_match(table, required, care)
        if index is not None:
            return ("net", functions[index][0]), 0
        if level >= 2:
            expressions, table = self.first_table()
            index = first_match(table, required, care)
            if index is not None:
                return expressions[index], 1
        return None

    def solve(self, required, care, cut_inputs, max_cells):
        """The cheapest expression for the pattern; cut_inputs are the forms of the cut net it may use."""
        if max_cells == 0:
            direct = self.leaf(required, care, 1)
            return None if direct is None else (direct[0], 0)
        for cells in (max_cells,):
            for gate, (pins, _) in GATES.items():
                if gate not in self.gates:
                    continue
                arity = len(pins)
                for cut_choice in list(cut_inputs) + [None]:
                    for cut_index in (range(arity) if cut_choice else [None]):
                        others = [index for index in range(arity) if index != cut_index]
                        free_index = others[-1]
                        fixed_indices = others[:-1]
                        usable = [item for item in self.functions if item[0] not in self.excluded]
                        for fixed_sources in itertools.product(usable, repeat=len(fixed_indices)):
                            given = dict(zip(fixed_indices, fixed_sources))
                            if cut_choice:
                                given[cut_index] = cut_choice
                            fixed = [given[index][1] for index in range(arity) if index != free_index]
                            solved = solve_pin(gate, fixed, free_index, required, care)
                            if solved is None:
                                continue
                            found = self.leaf(*solved, level=cells)
                            if found is None or 1 + found[1] != cells:
                                continue
                            inputs = [found[0] if index == free_index else ("net", given[index][0])
                                      for index in range(arity)]
                            return (gate, *inputs), cells
        return None


def cells_of(expression):
    if expression[0] == "net":
        return 0
    return 1 + sum(cells_of(part) for part in expression[1:] if isinstance(part, tuple))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the frozen layout")
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout, for the places")
    parser.add_argument("--spares", required=True, help="spare map of the routed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-cells", type=int, default=2, help="spare gates for each register group")
    parser.add_argument("--expect", nargs="+", default=[])
    parser.add_argument("--inserted", nargs="*", default=["scan_out"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", help="change list in CSV: each used spare with its function and nets")
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    functions = read_functions(args.lib)
    new = Netlist(args.new, outputs)
    routed = Netlist(args.routed, outputs)
    simulation = Simulation(functions, args.seed)
    new_value = simulation.values(new, outputs)
    model = Model(routed, outputs, simulation)
    places, units = read_places(args.def_path)
    spares = read_spares(args.spares)

    # changed sinks and new registers
    routed_sinks = sinks(routed, outputs)
    changed = []
    for sink, net in sorted(sinks(new, outputs).items()):
        if sink[0] != "<port>" and sink[0] not in routed.cells:
            continue
        if sink[0] == "<port>" and re.sub(r"\[\d+\]$", "", sink[1]) in args.inserted:
            continue
        if sink not in routed_sinks:
            fail(f"sink {sink} of the new netlist is not in the routed one")
        if new_value[net] != model.value[routed_sinks[sink]]:
            if sink[0] == "<port>":
                fail(f"output port {sink[1]} changed; the change handles registers only")
            changed.append(sink)
    new_registers = sorted(name for name, (master, _) in new.cells.items()
                           if is_register(master) and name not in routed.cells)
    found = sorted({name for name, _ in changed} | set(new_registers))
    if args.expect and found != sorted(args.expect):
        fail("the changed registers are " + " ".join(found) + ", not the expected " + " ".join(sorted(args.expect)))
    print(f"eco_spares: changed sinks {len(changed)}: " + " ".join(f"{n}/{p}" for n, p in changed))
    print(f"eco_spares: new registers {len(new_registers)}: " + " ".join(new_registers))

    # routed nets by pattern, the one with the fewest cells behind it first
    by_value = {}
    for net, value in model.value.items():
        if net not in routed.driver or switching(value) < 16:
            continue
        rank = (model.depth.get(net, 0), len(routed.loads.get(net, [])), net)
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)

    # the functions that the change may use: nets at the edge of the new cones that the routed netlist
    # carries, and their complements
    edge = set()
    seen = set()

    def walk(net):
        if net in seen:
            return
        seen.add(net)
        value = new_value.get(net, 0)
        if value in by_value or (~value & MASK) in by_value:
            edge.add(value)
            if (~value & MASK) in by_value:
                edge.add(~value & MASK)
            return
        if net not in new.driver:
            return
        name, pin = new.driver[net]
        master, pins = new.cells[name]
        if is_register(master):
            edge.add(value)
            return
        for input_pin, input_net in pins.items():
            if input_pin not in outputs[master]:
                walk(input_net)

    for name, pin in changed:
        walk(new.cells[name][1][pin])
    for register in new_registers:
        master, pins = new.cells[register]
        for pin, net in pins.items():
            if pin not in outputs[master] and pin != "CLK":
                walk(net)

    lines = []
    listing = []
    used = set()
    counter = [0]

    def new_net():
        counter[0] += 1
        name = f"eco2_net_{counter[0]}"
        lines.append(f"net\t{name}")
        return name

    def centre(names):
        points = [places[name] for name in names if name in places]
        if not points:
            fail("no placed cell to put a spare beside: " + " ".join(sorted(names)[:5]))
        xs = sorted(point[0] for point in points)
        ys = sorted(point[1] for point in points)
        return xs[len(xs) // 2], ys[len(ys) // 2]

    def clock_root(net):
        """The clock port behind a clock net, through buffers, inverters and clock gates."""
        for _ in range(64):
            if net in routed.inputs or net not in routed.driver:
                return net
            name, _ = routed.driver[net]
            master, pins = routed.cells[name]
            inputs = [pins[pin] for pin in ("CLK", "A") if pin in pins]
            if not inputs:
                return net
            net = inputs[0]
        return net

    def nearest_spare(master_function, point, clock=None):
        """The nearest unused spare; a flop on the wanted clock's root first, so no other tree loses a sink."""
        best = None
        for row in spares:
            if row["kind"] == "tie" or row["instance"] in used:
                continue
            if function(row["master"]) != master_function and not row["master"].startswith(master_function + "_"):
                continue
            x = float(row["x_um"]) * units
            y = float(row["y_um"]) * units
            distance = abs(x - point[0]) + abs(y - point[1])
            other_tree = 0
            if clock is not None:
                current = routed.cells.get(row["instance"], ("", {}))[1].get("CLK")
                other_tree = 0 if current is not None and clock_root(current) == clock_root(clock) else 1
            if best is None or (other_tree, distance) < best[0]:
                best = ((other_tree, distance), row)
        if best is None:
            fail(f"no unused spare {master_function} left")
        used.add(best[1]["instance"])
        return best[1], best[0][1] / units

    # new registers take spare flops, clocked as the register of the new netlist that shares their clock
    register_sources = {}
    for register in new_registers:
        master, pins = new.cells[register]
        clock = pins.get("CLK")
        mates = [name for name, (other_master, other_pins) in new.cells.items()
                 if name != register and is_register(other_master) and other_pins.get("CLK") == clock
                 and name in routed.cells and not function(other_master).startswith("ICG")]
        if not mates:
            fail(f"no routed register shares the clock of {register}")
        data_drivers = set()
        for pin, net in pins.items():
            value = new_value.get(net, 0)
            for candidate in (value, ~value & MASK):
                if candidate in by_value:
                    data_drivers.add(routed.driver[by_value[candidate][1]][0])
        routed_clock = routed.cells[mates[0]][1]["CLK"]
        spare, distance = nearest_spare("SDFH", centre(set(mates) | data_drivers), routed_clock)
        name = spare["instance"]
        output_pin = next(pin for pin in pins if pin in outputs[master])
        simulation.leaves[("leaf", name, "QN")] = simulation.leaf(("leaf", register, output_pin))
        register_sources[register] = name
        lines.append(f"use\t{name}\t{spare['master']}\t{register}")
        lines.append(f"connect\t{name}\tCLK\t{routed_clock}")
        # joined to the chain after the nearest clock mate whose output feeds a scan input
        chained = []
        for mate in mates:
            mate_pins = routed.cells[mate][1]
            scan_loads = [load for load in routed.loads.get(mate_pins.get("QN", ""), []) if load[1] == "SI"]
            if scan_loads:
                point = places[mate]
                spare_point = (float(spare["x_um"]) * units, float(spare["y_um"]) * units)
                chained.append((abs(point[0] - spare_point[0]) + abs(point[1] - spare_point[1]), mate, scan_loads))
        if not chained:
            fail(f"no scan neighbour on the clock of {register}")
        _, mate, scan_loads = min(chained)
        output_net = new_net()
        lines.append(f"connect\t{name}\tQN\t{output_net}")
        lines.append(f"connect\t{name}\tSI\t{routed.cells[mate][1]['QN']}")
        lines.append(f"connect\t{name}\tSE\t{routed.cells[mate][1]['SE']}")
        for load_name, load_pin in scan_loads:
            lines.append(f"connect\t{load_name}\t{load_pin}\t{output_net}")
        value = simulation.leaves[("leaf", name, "QN")]
        model.value[output_net] = value
        by_value.setdefault(value, ((0, 0, output_net), output_net))
        edge.add(value)
        listing.append({"spare": name, "master": spare["master"], "group": spare["group"],
                        "function": f"register {register}", "output": output_net,
                        "inputs": f"CLK={routed_clock} SI={routed.cells[mate][1]['QN']} SE={routed.cells[mate][1]['SE']}",
                        "loads": " ".join(f"{n}/{p}" for n, p in scan_loads), "distance_um": f"{distance:.1f}"})
        print(f"eco_spares: {register} on {name} (group {spare['group']}), clocked by {routed_clock} as {mates[0]}, "
              f"chained after {mate}")

    allowed = sorted((by_value[value][1], value) for value in edge if value in by_value)
    print(f"eco_spares: {len(allowed)} functions allowed: " + " ".join(source for source, _ in allowed))
    search = Search(allowed)

    def realize(expression, loads, point):
        """Spare cells for the expression, placed by their inputs and loads; returns the output net."""
        if expression[0] == "net":
            return expression[1]
        gate = expression[0]
        pins, _ = GATES.get(gate, (("A",), None))
        input_nets = []
        for part in expression[1:]:
            input_nets.append(realize(part, [], point))
        spare, distance = nearest_spare(gate, point)
        name = spare["instance"]
        output_net = new_net()
        lines.append(f"use\t{name}\t{spare['master']}\t{gate}")
        for pin, net in zip(pins, input_nets):
            lines.append(f"connect\t{name}\t{pin}\t{net}")
        lines.append(f"connect\t{name}\tY\t{output_net}")
        listing.append({"spare": name, "master": spare["master"], "group": spare["group"], "function": gate,
                        "output": output_net, "inputs": " ".join(f"{p}={n}" for p, n in zip(pins, input_nets)),
                        "loads": "", "distance_um": f"{distance:.1f}"})
        # a spare gate of drive 1 takes two loads at most; more go behind the group's strongest buffer,
        # since the slew of a x1 gate over spread loads comes near the limit
        if len(loads) > MAX_GATE_LOADS:
            buffer, buffer_distance = nearest_spare(STRONG_BUFFER, point)
            buffered_net = new_net()
            lines.append(f"use\t{buffer['instance']}\t{buffer['master']}\tBUF")
            lines.append(f"connect\t{buffer['instance']}\tA\t{output_net}")
            lines.append(f"connect\t{buffer['instance']}\tY\t{buffered_net}")
            listing.append({"spare": buffer["instance"], "master": buffer["master"], "group": buffer["group"],
                            "function": "BUF", "output": buffered_net, "inputs": f"A={output_net}", "loads": "",
                            "distance_um": f"{buffer_distance:.1f}"})
            output_net = buffered_net
        for load_name, load_pin in loads:
            lines.append(f"connect\t{load_name}\t{load_pin}\t{output_net}")
        listing[-1]["loads"] = " ".join(f"{n}/{p}" for n, p in loads)
        return output_net

    def normal(expression):
        if isinstance(expression, str):
            return ("net", expression)
        if expression[0] in ("net",):
            return expression
        return (expression[0],) + tuple(normal(part) for part in expression[1:])

    # new registers' data inputs
    for register, name in register_sources.items():
        master, pins = new.cells[register]
        target = new_value[pins["D"]]
        result = None
        for limit in range(args.max_cells + 1):
            result = search.solve(target, MASK, [], limit)
            if result is not None:
                break
        if result is None:
            fail(f"no expression of {args.max_cells} spare gates for the input of {register}")
        expression = normal(result[0])
        spare_point = next((float(row["x_um"]) * units, float(row["y_um"]) * units) for row in spares
                           if row["instance"] == name)
        net = realize(expression, [], spare_point)
        lines.append(f"connect\t{name}\tD\t{net}")
        for entry in listing:
            if entry["spare"] == name:
                entry["inputs"] = f"D={net} " + entry["inputs"]
        print(f"eco_spares: {register} input {expression} with {cells_of(expression)} spares")

    # each register group of changed sinks is cut where the fewest spares make it
    groups = defaultdict(list)
    for name, pin in changed:
        # copies of one register, which share their new function, are cut together
        groups[(re.sub(r"\[\d+\]", "", name), new_value[new.cells[name][1][pin]])].append((name, pin))
    # a group that no cut serves whole is tried register by register
    queue = [(members[0][0] if len(members) == 1 else key[0], members)
             for key, members in sorted(groups.items(), key=lambda item: item[1])]
    while queue:
        group, members = queue.pop(0)
        candidates = []
        frontier = [(routed.cells[name][1][pin], 0) for name, pin in members]
        visited = set()
        while frontier:
            net, depth = frontier.pop(0)
            if net in visited or depth > CUT_DEPTH or net not in routed.driver:
                continue
            visited.add(net)
            candidates.append((depth, net))
            name, _ = routed.driver[net]
            master, pins = routed.cells[name]
            if is_register(master) or not is_kit_cell(master):
                continue
            for pin, input_net in pins.items():
                if pin not in outputs[master]:
                    frontier.append((input_net, depth + 1))
        best = None
        cuts = []
        for depth, net in candidates:
            loads = []
            for load in routed.loads.get(net, []):
                if load[1] in ("CLK", "SE", "SI") or load[0] == "<port>":
                    continue
                _, reached = model.forward([load])
                if reached & set(members):
                    loads.append(load)
            if not loads:
                continue
            _, reached = model.forward(loads)
            if not set(members) <= reached:
                continue
            targets = {}
            for sink in reached:
                if sink in set(members):
                    targets[sink] = new_value[new.cells[sink[0]][1][sink[1]]]
                else:
                    targets[sink] = model.value[routed.cells[sink[0]][1][sink[1]]]
            needed = requirement(model, loads, targets)
            if needed is None or bin(needed[1]).count("1") < MIN_CARE:
                continue
            # nothing behind the cut may feed the new cells, or the change would close a loop
            downstream, _ = model.forward(loads)
            value = model.value[net]
            cut_inputs = [(net, value)]
            complement = ~value & MASK
            if complement in by_value and by_value[complement][1] not in downstream:
                cut_inputs.append((by_value[complement][1], complement))
            cuts.append((depth, net, loads, needed, cut_inputs, downstream))
        # the fewest spares first, then the cut farthest from the sinks, so that the cells between it
        # and the registers, hold buffers among them, stay on the path
        # XOR2 and XNOR2 only where no other gate serves, since they pass a term that only the patterns
        # show to be exclusive
        for limit, gates in itertools.product(range(args.max_cells + 1), (PLAIN_GATES, set(GATES))):
            for depth, net, loads, needed, cut_inputs, downstream in cuts:
                if best is not None and depth <= best[4]:
                    continue
                search.gates = gates
                search.excluded = downstream
                result = search.solve(*needed, cut_inputs, limit)
                if result is not None:
                    best = (cells_of(normal(result[0])), net, loads, normal(result[0]), depth)
            if best is not None:
                break
        if best is None and len(members) > 1:
            queue[0:0] = [(name, [(name, pin)]) for name, pin in members]
            print(f"eco_spares: {group}: no cut serves its {len(members)} sinks at once")
            continue
        if best is None:
            fail(f"no cut of {group} takes {args.max_cells} spare gates or fewer")
        cells, net, loads, expression, depth = best
        point = centre({routed.driver[n][0] for n in nets_of(expression) if n in routed.driver}
                       | {name for name, _ in loads})
        realize(expression, loads, point)
        print(f"eco_spares: {group}: {len(members)} sinks, cut at {net} ({len(loads)} loads, {depth} cells from the sinks), "
              f"{expression} with {cells} spares")

        # logic behind the cut that leads to no changed register keeps its old input: a net that carried the
        # same pattern ahead of the cut, so that no unchanged path starts at the new cells
        downstream, _ = model.forward(loads)
        for changed_net in sorted(downstream):
            old_value = model.value.get(changed_net)
            for load in list(routed.loads.get(changed_net, [])):
                if load[1] in ("CLK", "SE", "SI") or load[0] == "<port>":
                    continue
                _, reached = model.forward([load])
                if reached & set(members) or old_value not in by_value:
                    continue
                source = by_value[old_value][1]
                if source in downstream or source == changed_net:
                    continue
                lines.append(f"connect\t{load[0]}\t{load[1]}\t{source}")
                print(f"eco_spares: {load[0]}/{load[1]} leads to no changed register and moves from {changed_net} "
                      f"to {source}, which carries its old pattern")

    # the whole patched netlist simulated again
    apply(routed, lines, outputs, spares)
    check = Simulation(functions, args.seed)
    for register, name in register_sources.items():
        check.leaves[("leaf", name, "QN")] = simulation.leaves[("leaf", name, "QN")]
    patched_value = check.values(routed, outputs)
    mismatches = []
    for sink, net in sorted(sinks(new, outputs).items()):
        if sink[0] == "<port>":
            continue
        name = register_sources.get(sink[0], sink[0])
        if name not in routed.cells:
            continue
        routed_net = routed.cells[name][1].get(sink[1])
        if routed_net is None or patched_value.get(routed_net, 0) != new_value[net]:
            mismatches.append(f"{sink[0]}/{sink[1]}")
    if mismatches:
        fail(f"{len(mismatches)} sinks differ from the new netlist after the change: " + " ".join(mismatches[:10]))
    search.excluded = set()
    print(f"eco_spares: patched netlist matches the new one at every register input; {len(used)} spares used")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    if args.list:
        with open(args.list, "w", newline="") as out:
            writer = csv.DictWriter(out, fieldnames=["spare", "master", "group", "function", "inputs", "output",
                                                     "loads", "distance_um"])
            writer.writeheader()
            writer.writerows(listing)


def nets_of(expression):
    if expression[0] == "net":
        return {expression[1]}
    result = set()
    for part in expression[1:]:
        result |= nets_of(part)
    return result


def apply(netlist, lines, outputs, spares):
    """The change on the netlist in memory, for the closing simulation."""
    masters = {row["instance"]: row["master"] for row in spares}
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "connect":
            continue
        name, pin, net = fields[1:]
        if name not in netlist.cells:
            netlist.cells[name] = (masters[name], {})
        master, pins = netlist.cells[name]
        old = pins.get(pin)
        if old is not None:
            if netlist.driver.get(old) == (name, pin):
                del netlist.driver[old]
            elif (name, pin) in netlist.loads.get(old, []):
                netlist.loads[old].remove((name, pin))
        pins[pin] = net
        if pin in outputs[master]:
            netlist.driver[net] = (name, pin)
        else:
            netlist.loads[net].append((name, pin))


if __name__ == "__main__":
    main()
