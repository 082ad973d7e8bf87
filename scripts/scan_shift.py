#!/usr/bin/env python3
"""Scan-shift testbench of a routed lane_tile or pol_tracker, written from the level's DEF."""
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import ReadError, open_text, unescape  # noqa: E402

CELL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
KIT_MODELS = "platforms/asap7/verilog/stdcell"
FLAVOURS = ("L", "SL")

# cells a scan path may pass: input pin, output pin, inverts, lock-up latch
PASSING = (
    (re.compile(r"INV\w*_ASAP7_75t_(R|L|SL)$"), "A", "Y", True, False),
    (re.compile(r"(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$"), "A", "Y", False, False),
    (re.compile(r"D[HL]Lx\d_ASAP7_75t_(R|L|SL)$"), "D", "Q", False, True),
)
SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7_75t_(R|L|SL)$")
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
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_(R|L|SL)$")
TILE = "lane_tile"

# expected chains of each level, and its pins that are asynchronous at the chip's edge
LEVELS = {
    "lane_tile": {"chains": 4, "asynchronous": ()},
    "pol_tracker": {"chains": 20, "asynchronous": ("rst_n", "axi_rst_n")},
}
TILE_CHAINS = 4
TILE_PAIR_CHAINS = 16

PERIOD_NS = 10
EXTRA_CYCLES = 16
LFSR_MASK = 0x80200003


class Layout:
    def __init__(self):
        self.name = None
        self.masters = {}
        self.nets = {}
        self.pin_net = {}
        self.ports = {}


# def: only the design name, components, pins and the connections of nets are read

def read_def(path):
    layout = Layout()
    section = None
    net = None
    collecting = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "END" and len(words) > 1:
                if words[1] == "DESIGN":
                    break
                section = None
                collecting = False
                continue
            if section is None:
                if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and words[-1] == ";":
                    section = head
                elif head == "DESIGN" and len(words) > 1:
                    layout.name = words[1]
                continue
            try:
                if section == "COMPONENTS" and head == "-":
                    layout.masters[unescape(words[1])] = unescape(words[2])
                elif section == "PINS" and head == "-":
                    if "DIRECTION" in words and "SPECIAL" not in words:
                        layout.ports[unescape(words[1])] = words[words.index("DIRECTION") + 1]
                elif section == "NETS":
                    if head == "-":
                        net = unescape(words[1])
                        if net in layout.nets:
                            raise ReadError(f"net {net} appears twice")
                        layout.nets[net] = []
                        collecting = True
                        words = words[2:]
                    if collecting:
                        collecting = connections(layout, net, words)
            except (IndexError, ValueError) as error:
                raise ReadError(f"{path}:{number}: cannot parse '{line.strip()[:120]}' ({error})")
        else:
            raise ReadError(f"{path}: no END DESIGN")
    if not layout.masters or not layout.nets:
        raise ReadError(f"{path}: no components or no nets")
    return layout


def connections(layout, net, words):
    index = 0
    while index < len(words):
        if words[index] in ("+", ";"):
            return False
        if words[index] != "(" or words[index + 3] != ")":
            raise ValueError("malformed connection")
        member = (unescape(words[index + 1]), unescape(words[index + 2]))
        if member in layout.pin_net:
            raise ReadError(f"pin {' '.join(member)} is on two nets, {layout.pin_net[member]} and {net}")
        layout.nets[net].append(member)
        layout.pin_net[member] = net
        index += 4
    return True


def passing(master):
    for pattern, source, sink, inverts, latch in PASSING:
        if pattern.match(master):
            return source, sink, inverts, latch
    return None


# chains, traced forward from a net through buffers, inverters and latches

class Chain:
    def __init__(self, start):
        self.start = start
        self.elements = []
        self.end = None
        self.length = 0
        self.inversions = 0
        self.problem = None
        self.departure = None


def scan_sinks(layout, net):
    """Scan inputs that a net reaches; each with its inverters and latches on the way."""
    sinks = []
    pending, seen = [(net, 0, [])], set()
    while pending:
        current, inverters, latches = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for instance, pin in layout.nets.get(current, []):
            if instance == "PIN":
                if layout.ports.get(pin) == "OUTPUT" and pin.startswith("scan_out["):
                    sinks.append((("port", pin), inverters, latches))
                continue
            master = layout.masters.get(instance, "")
            if SCAN_FLOP.match(master) and pin == "SI":
                sinks.append((("flop", instance), inverters, latches))
            elif master == TILE and pin.startswith("scan_in["):
                sinks.append((("tile", instance, pin), inverters, latches))
            else:
                cell = passing(master)
                if cell and pin == cell[0]:
                    following = layout.pin_net.get((instance, cell[1]))
                    pending.append((following, inverters + cell[2], latches + [instance] * cell[3]))
    return sinks


def trace(layout, start, tile_chains):
    chain = Chain(start)
    net = layout.pin_net.get(("PIN", start))
    visited = set()
    while True:
        if net is None:
            chain.problem = "open net after " + (describe(chain.elements[-1]) if chain.elements else start)
            return chain
        sinks = scan_sinks(layout, net)
        if not sinks:
            chain.problem = f"net {net} reaches no scan input"
            return chain
        if len(sinks) > 1:
            chain.problem = f"net {net} forks into {len(sinks)} scan inputs"
            return chain
        sink, inverters, latches = sinks[0]
        chain.inversions += inverters
        if chain.elements:
            chain.elements[-1]["latches"] = latches
        if sink[0] == "port":
            chain.end = sink[1]
            return chain
        if sink[1:] in visited:
            chain.problem = f"loop at {describe({'sink': sink})}"
            return chain
        visited.add(sink[1:])
        element = {"sink": sink, "latches": []}
        chain.elements.append(element)
        if sink[0] == "flop":
            chain.length += 1
            chain.inversions += 1
            net = layout.pin_net.get((sink[1], "QN"))
            continue
        index = bus_index(sink[2])
        inner = tile_chains.get(index) if tile_chains is not None else None
        if inner is None or inner.problem or inner.end is None:
            chain.problem = f"{sink[1]} pin {sink[2]} has no complete tile chain"
            return chain
        element["tile_chain"] = inner
        chain.length += inner.length
        chain.inversions += inner.inversions
        net = layout.pin_net.get((sink[1], inner.end))


def describe(element):
    sink = element["sink"]
    return sink[1] if sink[0] == "flop" else f"{sink[1]} pin {sink[2]}"


def bus_index(name):
    match = re.fullmatch(r"\w+\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def chains_of(layout, tile_chains=None):
    starts = sorted((name for name, direction in layout.ports.items()
                     if direction == "INPUT" and re.fullmatch(r"scan_in\[\d+\]", name)), key=bus_index)
    return {bus_index(name): trace(layout, name, tile_chains) for name in starts}


def plan_problem(level, index, chain):
    """Where a complete chain departs from the chain plan of its level."""
    if chain.end != f"scan_out[{index}]":
        return f"ends at {chain.end}, not scan_out[{index}]"
    tiles = [(element["sink"][1], bus_index(element["sink"][2])) for element in chain.elements
             if element["sink"][0] == "tile"]
    if level == "pol_tracker":
        if index < TILE_PAIR_CHAINS:
            pair, bit = divmod(index, TILE_CHAINS)
            expected = [(f"u_tile_{2 * pair}", bit), (f"u_tile_{2 * pair + 1}", bit)]
        else:
            expected = []
        if tiles != expected:
            passes = ", ".join(f"{tile} chain {bit}" for tile, bit in tiles) or "no tile"
            wanted = ", ".join(f"{tile} chain {bit}" for tile, bit in expected) or "no tile"
            return f"passes {passes}, not {wanted}"
        heads = [element["sink"][0] for element in chain.elements[:len(expected)]]
        if tiles and heads != ["tile"] * len(expected):
            return "has flops ahead of its tiles"
    if chain.length == 0:
        return "has no scan flop"
    return None


# clock domains and synchronizers, traced backward

def driver_input(layout, net):
    for instance, pin in layout.nets.get(net, []):
        master = layout.masters.get(instance, "")
        cell = passing(master)
        if cell and pin == cell[1] and not cell[3]:
            return layout.pin_net.get((instance, cell[0]))
        if CLOCK_GATE.match(master) and pin == "GCLK":
            return layout.pin_net.get((instance, "CLK"))
    return None


def source_port(layout, net):
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        for instance, pin in layout.nets.get(net, []):
            if instance == "PIN" and layout.ports.get(pin) == "INPUT":
                return pin
        net = driver_input(layout, net)
    return None


def domain(layout, element):
    sink = element["sink"]
    pin = "CLK" if sink[0] == "flop" else "clk"
    return source_port(layout, layout.pin_net.get((sink[1], pin))) or "unknown clock"


def findings(level, layout, chains):
    notes = []
    asynchronous = LEVELS[level]["asynchronous"]
    for index, chain in sorted(chains.items()):
        if chain.problem:
            continue
        domains = [domain(layout, element) for element in chain.elements]
        for position in range(1, len(domains)):
            before, after = chain.elements[position - 1], chain.elements[position]
            if domains[position] != domains[position - 1] and not before["latches"]:
                notes.append(f"chain {index} crosses from {domains[position - 1]} to {domains[position]} "
                             f"without a lock-up latch, {describe(before)} -> {describe(after)}")
        last = chain.elements[-1]["sink"] if chain.elements else ("none",)
        if last[0] == "flop":
            port = source_port(layout, layout.pin_net.get((last[1], "D")))
            if port in asynchronous:
                notes.append(f"chain {index} ends on {last[1]}, the first synchronizer stage of {port}, "
                             f"which drives {chain.end}")
    on_chain = set()
    for chain in chains.values():
        on_chain.update(element["sink"][1] for element in chain.elements if element["sink"][0] == "flop")
    loose = sorted(name for name, master in layout.masters.items()
                   if SCAN_FLOP.match(master) and name not in on_chain and not is_spare(name))
    if loose:
        raise ReadError(f"{len(loose)} scan flops on no chain, first {loose[0]}")
    chained_spares = sorted(name for name in on_chain if is_spare(name))
    if chained_spares:
        raise ReadError(f"spare flop {chained_spares[0]} is on a chain")
    return notes


# testbench

def port_buses(layout):
    buses = {}
    for name, direction in layout.ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        width, _ = buses.get(base, (0, direction))
        buses[base] = (max(width, bit + 1) if bit is not None else 0, direction)
    return buses


def declaration(name, width, kind, value=None):
    vector = f" [{width - 1}:0]" if width else ""
    return f"  {kind}{vector} {name}" + (f" = {value};" if value is not None else ";")


def testbench(level, layout, chains, seed):
    checked = {index: chain for index, chain in chains.items() if not chain.problem and not chain.departure}
    longest = max([chain.length for chain in checked.values()], default=0)
    cycles = longest + EXTRA_CYCLES
    count = len(chains)
    generator = random.Random(seed)
    seeds = [generator.randrange(1, 1 << 32) for _ in range(count)]
    buses = port_buses(layout)
    clocks = sorted(name for name in buses if name in ("clk", "axi_clk"))
    if "clk" not in clocks:
        raise ReadError(f"{layout.name} has no clk port")

    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("")
    lines.append("  // every input at rest, resets released and shift mode on")
    for name, (width, direction) in sorted(buses.items()):
        if direction != "INPUT":
            continue
        if name in clocks:
            value = "1'b0"
        elif name.endswith("rst_n") or name == "scan_en":
            value = "'1" if width else "1'b1"
        else:
            value = "'0" if width else "1'b0"
        lines.append(declaration(name, width, "logic", value))
    for name, (width, direction) in sorted(buses.items()):
        if direction == "OUTPUT":
            lines.append(declaration(name, width, "wire"))
    lines.append("")
    lines.append(f"  {layout.name} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in sorted(buses)))
    lines.append("  );")
    lines.append("")
    if len(clocks) > 1:
        lines.append("  // both clocks in phase, flipped in one assignment so that neither is ahead")
        lines.append(f"  always #{PERIOD_NS // 2} {{{', '.join(clocks)}}} = ~{{{', '.join(clocks)}}};")
    else:
        lines.append(f"  always #{PERIOD_NS // 2} clk = ~clk;")
    lines.append("")
    lines.append("  bit stream [CHAINS][CYCLES];")
    lines.append("  int unsigned wrong [CHAINS];")
    lines.append("  int first_wrong [CHAINS];")
    lines.append("  logic first_seen [CHAINS];")
    lines.append("  int passed = 0;")
    lines.append("  int failed = 0;")
    lines.append("")
    lines.append("  task automatic compare(int chain, int cycle, logic seen, bit expected);")
    lines.append("    if (seen !== expected) begin")
    lines.append("      if (wrong[chain] == 0) begin")
    lines.append("        first_wrong[chain] = cycle;")
    lines.append("        first_seen[chain] = seen;")
    lines.append("      end")
    lines.append("      wrong[chain]++;")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic verdict(int chain, int length, int inversions, string where, int checks);")
    lines.append("    if (wrong[chain] == 0 && checks > 0) begin")
    lines.append("      passed++;")
    lines.append("      $display(\"PASS chain %0d: length %0d, %0d inversions, %0d cycles checked at %s\",")
    lines.append("               chain, length, inversions, checks, where);")
    lines.append("    end else begin")
    lines.append("      failed++;")
    lines.append("      $display(\"FAIL chain %0d: length %0d, %0d inversions, %0d of %0d cycles wrong at %s, first in cycle %0d (%b)\",")
    lines.append("               chain, length, inversions, wrong[chain], checks, where, first_wrong[chain],")
    lines.append("               first_seen[chain]);")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    bit [31:0] state [CHAINS];")
    for index in range(count):
        lines.append(f"    state[{index}] = 32'h{seeds[index]:08x};")
    lines.append("")
    lines.append("    // shift: drive after the falling edge, look once the inputs have settled")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("      @(negedge clk);")
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("        stream[chain][cycle] = state[chain][0];")
    lines.append(f"        state[chain] = (state[chain] >> 1) ^ (state[chain][0] ? 32'h{LFSR_MASK:08x} : 32'h0);")
    lines.append("        scan_in[chain] = stream[chain][cycle];")
    lines.append("      end")
    lines.append("      #1;")
    for index, chain in sorted(checked.items()):
        output = bus_index(chain.end)
        lines.append(f"      if (cycle >= {chain.length})")
        lines.append(f"        compare({index}, cycle, scan_out[{output}], "
                     f"stream[{index}][cycle - {chain.length}] ^ 1'b{chain.inversions % 2});")
    lines.append("    end")
    lines.append("")
    for index in range(count):
        chain = chains[index]
        if index in checked:
            lines.append(f"    verdict({index}, {chain.length}, {chain.inversions}, \"{chain.end}\", "
                         f"CYCLES - {chain.length});")
        else:
            reason = chain.problem or chain.departure
            reason = reason.replace("\\", "\\\\").replace('"', '\\"')
            length = f"length {chain.length}" + (" before the fault" if chain.problem else "")
            lines.append("    failed++;")
            lines.append(f"    $display(\"FAIL chain {index}: {length}, {reason}\");")
    lines.append("    $display(\"%0d passed, %0d failed\", passed, failed);")
    lines.append("    if (failed > 0)")
    lines.append("      $error(\"scan shift failed\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# cell models of the other threshold flavours, as wrappers of the kit's RVT models

def flavour_models(directory):
    header = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
    direction = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
    modules = []
    for name in CELL_FILES:
        with open_text(os.path.join(directory, name)) as handle:
            text = handle.read()
        for match in header.finditer(text):
            cell, pins = match.group(1), [pin.strip() for pin in match.group(2).split(",") if pin.strip()]
            declarations = [f"  {kind} {names.strip()};" for kind, names in direction.findall(match.group(3))]
            for flavour in FLAVOURS:
                modules.append(f"module {cell}_ASAP7_75t_{flavour} ({', '.join(pins)});")
                modules.extend(declarations)
                links = ", ".join(f".{pin}({pin})" for pin in pins)
                modules.append(f"  {cell}_ASAP7_75t_R rvt ({links});")
                modules.append("endmodule")
                modules.append("")
    if not modules:
        raise ReadError(f"no cell models in {directory}")
    return "`timescale 1ns/10ps\n\n" + "\n".join(modules)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--tile-def", help="the tile's routed DEF, for the top")
    parser.add_argument("--testbench", required=True, help="testbench to write")
    parser.add_argument("--cells", help="wrappers of the low and super-low threshold cells to write")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--used", help="change list whose 'use' lines name the spares that a change took")
    args = parser.parse_args()

    try:
        if args.used:
            USED_SPARES.update(read_used(args.used))
        layout = read_def(args.def_file)
        if layout.name != args.level:
            raise ReadError(f"{args.def_file} holds design {layout.name}, not {args.level}")
        tile_chains = None
        if args.level == "pol_tracker":
            if not args.tile_def:
                raise ReadError("the top needs --tile-def")
            tile = read_def(args.tile_def)
            if tile.name != TILE:
                raise ReadError(f"{args.tile_def} holds design {tile.name}, not {TILE}")
            tile_chains = chains_of(tile)
        chains = chains_of(layout, tile_chains)
        for index, chain in chains.items():
            chain.departure = None if chain.problem else plan_problem(args.level, index, chain)
        expected = LEVELS[args.level]["chains"]
        if sorted(chains) != list(range(expected)):
            raise ReadError(f"scan_in ports {sorted(chains)}, expected 0 to {expected - 1}")

        for index, chain in sorted(chains.items()):
            flops = sum(1 for element in chain.elements if element["sink"][0] == "flop")
            tiles = [f"{element['sink'][1]}:{element['tile_chain'].length}" for element in chain.elements
                     if element["sink"][0] == "tile"]
            state = chain.problem or chain.departure or f"to {chain.end}"
            print(f"chain {index}: length {chain.length}, {chain.inversions} inversions, {flops} flops"
                  + (f" and tiles {' '.join(tiles)}" if tiles else "") + f", {state}")
        for note in findings(args.level, layout, chains):
            print(f"finding: {note}")

        os.makedirs(os.path.dirname(os.path.abspath(args.testbench)), exist_ok=True)
        with open(args.testbench, "w") as handle:
            handle.write(testbench(args.level, layout, chains, args.seed))
        if args.cells:
            flow_home = os.environ.get("FLOW_HOME")
            if not flow_home:
                raise ReadError("FLOW_HOME is not set, so the kit's cell models cannot be found")
            with open(args.cells, "w") as handle:
                handle.write(flavour_models(os.path.join(flow_home, KIT_MODELS)))
    except (ReadError, OSError) as error:
        print(f"error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
