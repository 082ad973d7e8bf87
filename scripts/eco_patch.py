#!/usr/bin/env python3
"""Functional patch of a routed netlist from the synthesized netlist of the patched RTL.

Every net of both netlists is simulated on the same random patterns, from registers, ports, macro
outputs and constants forward, with the cells' functions taken from Liberty. A register input or macro
input whose pattern differs between the routed and the new netlist is a changed sink. Its fan-in cone is
taken from the new netlist down to nets whose pattern the routed netlist already has, and the rest of the
cone is written as cells, nets and connections for the layout's ECO stage. Patterns only suggest which
nets can be reused, so the patched layout must be proved equal to the patched RTL afterwards.
"""
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

# patterns in groups by the inputs' chance of a one: mostly even, so that decodes of a few registers
# are hit often, and some skewed, so that wide ANDs and ORs also switch
BIASES = [(1, 2)] * 52 + [(1, 4), (3, 4), (1, 16), (15, 16), (1, 64), (63, 64)] * 2
GROUP = 1024
WIDTH = GROUP * len(BIASES)
MASK = (1 << WIDTH) - 1
# a net that switches in fewer patterns than this is not trusted as a match
MIN_SWITCHING = 16


def read_functions(lib_paths):
    functions = {}
    for path in lib_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return functions


def evaluator(expression):
    """A Python expression on bit-parallel integers for a Liberty function."""
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    code = compile(f"({text}) & MASK", expression, "eval")
    return lambda v: eval(code, {"MASK": MASK}, {"v": v})


def random_pattern(generator):
    value = 0
    for index, (ones, total) in enumerate(BIASES):
        bits = (1 << GROUP) - 1
        depth = {2: 1, 4: 2, 16: 4, 64: 6}[total]
        word = bits
        for _ in range(depth):
            word &= generator.getrandbits(GROUP)
        if ones != 1:
            word = ~word & bits
        value |= word << (index * GROUP)
    return value


def read_directions(lef_paths):
    outputs = defaultdict(set)
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].upper().startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "wire", "inout"):
                self.read_declaration(words[0], words[1])
                continue
            if words[0] == "assign":
                left, right = words[1].split("=")
                self.alias[clean(left)] = clean(right)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"eco_patch: can't read statement: {statement[:120]}")
            master, name, body_text = match.group(1), clean(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body_text):
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = clean(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for left, right in self.alias.items():
            self.loads[right].append(("<port>", left))

    def read_declaration(self, kind, text):
        match = re.match(r"(\[(\d+):(\d+)\])?\s*(.*)", text, re.S)
        names = [clean(n) for n in match.group(4).split(",")]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)


def function(master):
    return re.sub(r"x\d+(p\d+)?(f)?_ASAP7_75t_(R|L|SL)$", "", master)


def is_kit_cell(master):
    return "_ASAP7_75t_" in master


def is_register(master):
    return function(master).startswith(("DFF", "SDF", "ICG"))


class Simulation:
    """Bit-parallel values of every net, with leaves keyed by name so both netlists share them."""

    def __init__(self, functions, seed):
        self.functions = functions
        self.compiled = {}
        self.leaves = {}
        self.seed = seed

    def leaf(self, key):
        """Each leaf's patterns follow from its name alone, so runs repeat exactly."""
        if key not in self.leaves:
            self.leaves[key] = random_pattern(random.Random(f"{self.seed}:{key}"))
        return self.leaves[key]

    def values(self, netlist, outputs):
        memo = {}

        def value(net):
            if net in memo:
                return memo[net]
            if net in ("1'b0", "1'h0"):
                result = 0
            elif net in ("1'b1", "1'h1"):
                result = MASK
            elif net in netlist.inputs:
                result = self.leaf(("port", net))
            elif net not in netlist.driver:
                result = 0
            else:
                name, pin = netlist.driver[net]
                master, pins = netlist.cells[name]
                if not is_kit_cell(master) or is_register(master):
                    result = self.leaf(("leaf", name, pin))
                else:
                    key = (master, pin)
                    if key not in self.functions:
                        raise SystemExit(f"eco_patch: no Liberty function for {master}/{pin}")
                    if key not in self.compiled:
                        self.compiled[key] = evaluator(self.functions[key])
                    arguments = {p: value(n) for p, n in pins.items() if p not in outputs[master]}
                    for symbol in re.findall(r"[A-Za-z_]\w*", self.functions[key]):
                        arguments.setdefault(symbol, 0)
                    result = self.compiled[key](arguments)
            memo[net] = result
            return result

        for net in sorted(set(netlist.driver) | set(netlist.loads)):
            value(net)
        return memo


def logic_depth(netlist, outputs):
    """Cells between each net and the registers, ports and macros before it."""
    memo = {}

    def depth(net):
        if net in memo:
            return memo[net]
        memo[net] = 0
        if net in netlist.driver:
            name, _ = netlist.driver[net]
            master, pins = netlist.cells[name]
            if is_kit_cell(master) and not is_register(master):
                inputs = [depth(n) for p, n in pins.items() if p not in outputs[master]]
                memo[net] = 1 + max(inputs, default=0)
        return memo[net]

    for net in sorted(netlist.driver):
        depth(net)
    return memo


def sinks(netlist, outputs):
    """Register data inputs, output ports and macro inputs, with the net on each."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if is_kit_cell(master) and not is_register(master):
            continue
        for pin, net in pins.items():
            if pin in outputs[master] or pin in ("CLK", "SE", "SI"):
                continue
            found[(name, pin)] = net
    for port in netlist.outputs:
        found[("<port>", port)] = netlist.alias.get(port, port)
    return found


def switching(value):
    ones = bin(value).count("1")
    return min(ones, WIDTH - ones)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the frozen layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inserted", nargs="*", default=["scan_out"],
                        help="outputs that the layout added or rewired, left out of the comparison")
    parser.add_argument("--expect", nargs="+", default=[],
                        help="the registers whose next state the RTL change alters, and the new ones")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    functions = read_functions(args.lib)
    new = Netlist(args.new, outputs)
    routed = Netlist(args.routed, outputs)
    simulation = Simulation(functions, args.seed)
    routed_value = simulation.values(routed, outputs)
    new_value = simulation.values(new, outputs)

    # sinks whose function changed, and registers that are new
    routed_sinks = sinks(routed, outputs)
    changed = []
    for sink, net in sorted(sinks(new, outputs).items()):
        if sink[0] != "<port>" and sink[0] not in routed.cells:
            continue
        if sink[0] == "<port>" and re.sub(r"\[\d+\]$", "", sink[1]) in args.inserted:
            continue
        if sink not in routed_sinks:
            raise SystemExit(f"eco_patch: sink {sink} of the new netlist is not in the routed one")
        if new_value[net] != routed_value[routed_sinks[sink]]:
            changed.append(sink)
    new_registers = sorted(name for name, (master, _) in new.cells.items()
                           if is_register(master) and name not in routed.cells)
    found = sorted({name for name, _ in changed} | set(new_registers))
    if args.expect and found != sorted(args.expect):
        raise SystemExit("eco_patch: the changed registers are " + " ".join(found) +
                         ", not the expected " + " ".join(sorted(args.expect)))

    # a routed driver for each switching pattern: of the nets that carry it, the one with the fewest
    # cells, buffers included, behind it, so that the patch does not start behind hold buffers
    depth = logic_depth(routed, outputs)
    routed_driver = {}
    best = {}
    for net, value in routed_value.items():
        if net not in routed.driver or switching(value) < MIN_SWITCHING:
            continue
        rank = (depth[net], len(routed.loads.get(net, [])), net)
        if value not in best or rank < best[value]:
            best[value] = rank
            routed_driver[value] = routed.driver[net]
    ties = {}
    for name, (master, pins) in routed.cells.items():
        if function(master) in ("TIEHI", "TIELO"):
            ties.setdefault(function(master), (name, next(iter(pins))))

    lines = []
    created = {}
    counter = [0]

    def need(net):
        """A routed driver for the net's function, creating the cone where the routed netlist lacks it."""
        if net in created:
            return ("new", created[net])
        if net in new.driver:
            name, pin = new.driver[net]
            master, pins = new.cells[name]
            if (is_register(master) or not is_kit_cell(master)) and name in routed.cells:
                return ("driver", name, pin)
            if function(master) in ("TIEHI", "TIELO") and function(master) in ties:
                return ("driver",) + ties[function(master)]
        elif net in new.inputs:
            raise SystemExit(f"eco_patch: input port {net} reached without a routed driver")
        value = new_value[net]
        if switching(value) >= MIN_SWITCHING and value in routed_driver:
            return ("driver",) + routed_driver[value] + (net,)
        name, pin = new.driver[net]
        master, pins = new.cells[name]
        if function(master).startswith("BUF"):
            return need(pins["A"])
        counter[0] += 1
        cell = name if is_register(master) else f"{args.prefix}{counter[0]}"
        out_net = f"{args.prefix}net_{counter[0]}"
        created[net] = out_net
        if is_register(master):
            lines.append(f"register\t{cell}\t{args.scan_flop}")
        else:
            lines.append(f"cell\t{cell}\t{master}\t{name}")
        lines.append(f"net\t{out_net}")
        lines.append(f"connect\t{cell}\t{pin}\t{out_net}")
        for input_pin, input_net in sorted(pins.items()):
            if input_pin in outputs[master] or (is_register(master) and input_pin == "CLK"):
                continue
            lines.append(("input", cell, input_pin, need(input_net)))
        return ("new", out_net)

    for register in new_registers:
        master, pins = new.cells[register]
        need(next(net for pin, net in pins.items() if pin in outputs[master]))
    for sink in changed:
        name, pin = sink
        if name == "<port>":
            raise SystemExit(f"eco_patch: output port {pin} changed; the patch handles registers and macros only")
        lines.append(("sink", name, pin, need(new.cells[name][1][pin])))

    with open(args.out, "w") as out:
        for line in lines:
            if isinstance(line, str):
                out.write(line + "\n")
                continue
            kind, cell, pin, source = line
            verb = "connect" if kind == "input" else "reconnect"
            if source[0] == "new":
                out.write(f"{verb}\t{cell}\t{pin}\t{source[1]}\n")
            else:
                out.write(f"{verb}_driver\t{cell}\t{pin}\t" + "\t".join(source[1:]) + "\n")

    cells = sum(1 for line in lines if isinstance(line, str) and line.startswith(("cell", "register")))
    print(f"eco_patch: changed sinks {len(changed)}: " + " ".join(f"{n}/{p}" for n, p in changed[:20]))
    print(f"eco_patch: new registers {len(new_registers)}: " + " ".join(new_registers))
    print(f"eco_patch: cells to create {cells}")
    print(f"eco_patch: cells in the synthesized cones {cone_size(new, changed, new_registers, outputs)}")


def cone_size(netlist, changed, new_registers, outputs):
    """Cells of the new netlist in the fan-in cones of the changed sinks and new registers."""
    seen = set()
    stack = [netlist.cells[name][1][pin] for name, pin in changed]
    for register in new_registers:
        seen.add(register)
        master, pins = netlist.cells[register]
        stack.extend(net for pin, net in pins.items() if pin not in outputs[master] and pin != "CLK")
    while stack:
        net = stack.pop()
        if net not in netlist.driver:
            continue
        name, _ = netlist.driver[net]
        master, pins = netlist.cells[name]
        if name in seen or is_register(master) or not is_kit_cell(master):
            continue
        seen.add(name)
        stack.extend(n for p, n in pins.items() if p not in outputs[master])
    return len(seen)


if __name__ == "__main__":
    main()
