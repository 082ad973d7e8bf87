#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def fail(message):
    print(f"hold_buffers: {message}")
    sys.exit(1)


def cell_areas(lefs):
    areas = {}
    for lef in lefs:
        macro = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def module_body(text, name):
    start = re.search(r"\bmodule\s+" + re.escape(name) + r"\b", text)
    if not start:
        fail(f"no module {name}")
    end = text.find("endmodule", start.end())
    return text[start.end():end]


def main():
    parser = argparse.ArgumentParser(description="hold buffers of a routed netlist by the source and sink of their chains")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", default="hold", help="instance name prefix of the hold repair's cells")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--ends", type=int, default=0, help="also print the commonest register groups at the chains' ends")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        fail(f"{arguments.netlist} not found")
    body = module_body(open(arguments.netlist).read(), arguments.top)
    lefs = arguments.lef
    if lefs is None:
        lefs = glob.glob(os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    areas = cell_areas(lefs)

    ports = set()
    for direction, names in re.findall(r"^\s*(output)\s+(?:\[[^\]]*\]\s*)?([^;]*);", body, re.M):
        ports.update(name.strip() for name in names.split(","))
    drivers = {}
    loads = collections.defaultdict(list)
    inputs = {}
    outputs = {}
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.strip()
        cells[name] = master
        for pin, nets in CONNECTION.findall(pins):
          for net in nets.strip("{} \n").split(","):
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUT_PINS or master.startswith("lane_tile") and pin.startswith(("grad_out", "out_data", "scan_out")):
                drivers[net] = (name, pin)
                outputs[name] = net
            else:
                loads[net].append((name, pin))
                inputs[(name, pin)] = net
    if not cells:
        fail(f"no cells in {arguments.top}")

    def is_hold(name):
        return name.startswith(arguments.prefix)

    def kind(name):
        master = cells.get(name, "")
        if name.startswith("input"):
            return "input port"
        if master.startswith("lane_tile"):
            return "tile"
        if master.startswith("fakeregfile"):
            return "register file"
        if master.startswith(("SDF", "DFF")):
            return "register"
        return "logic"

    holds = [name for name in cells if is_hold(name)]
    ends = collections.Counter()
    by_class = collections.Counter()
    by_cell = collections.Counter()
    area = collections.Counter()
    for name in holds:
        # walk back to the first cell that is no hold buffer
        source = name
        seen = 0
        while is_hold(source) and seen < 1000:
            input_net = inputs.get((source, "A"))
            if input_net is None:
                break
            driver = drivers.get(input_net)
            source = driver[0] if driver else "port"
            seen += 1
        # and forward to the loads beyond the chain
        sinks = set()
        frontier = [name]
        while frontier:
            current = frontier.pop()
            output_net = outputs.get(current)
            if output_net is not None and re.sub(r"\[\d+\]$", "", output_net) in ports:
                sinks.add("output port")
            for load, _ in loads.get(output_net, []):
                if is_hold(load):
                    frontier.append(load)
                else:
                    sinks.add(kind(load))
                    if kind(load) in ("register", "register file", "tile"):
                        ends[re.sub(r"[\[$].*", "", load.replace("\\", ""))] += 1
        source_kind = "input port" if source == "port" else kind(source)
        sink_kind = "/".join(sorted(sinks)) or "none"
        by_class[(source_kind, sink_kind)] += 1
        master = re.sub(r"_ASAP7_75t_\w+$", "", cells[name])
        by_cell[master] += 1
        area[master] += areas.get(cells[name], 0.0)

    print(f"{arguments.top}: {len(holds)} hold buffers, {sum(area.values()):.2f} um2")
    for master, count in sorted(by_cell.items()):
        print(f"  {master:12s} {count:6d} {area[master]:8.2f} um2")
    for (source_kind, sink_kind), count in sorted(by_class.items(), key=lambda item: -item[1]):
        print(f"  from {source_kind:14s} to {sink_kind:20s} {count:6d}")
    for group, count in ends.most_common(arguments.ends):
        print(f"  at {group:48s} {count:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
