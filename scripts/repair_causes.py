#!/usr/bin/env python3
"""Which repair added each buffer on the nets between two units of the routed top, and when.

Any line of a DEF section or slack table that it cannot read stops it with an error.
"""
import argparse
import collections
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown as pb  # noqa: E402

KIND = re.compile(r"^(rebuffer|load_slew|max_length|hold|wire|split|max_cap|buffer|input|output|clk_\w*?)\d+$")
STAGES = ("place", "cts", "route", "eco")


class BadInput(Exception):
    pass


def kind_of_name(name):
    found = KIND.match(name)
    return found.group(1) if found else "other"


def read_components(path):
    """name -> cell, from the COMPONENTS section; every line of it must be read."""
    cells = {}
    section = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("COMPONENTS "):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                return cells
            if not section:
                continue
            found = re.match(r"^\s*- (\S+) (\S+) .*;\s*$", line)
            if not found:
                raise BadInput(f"{path}:{number}: unread component line {line.strip()[:80]!r}")
            cells[found.group(1).replace("\\", "")] = found.group(2)
    raise BadInput(f"{path}: no END COMPONENTS")


def read_cell_names(path):
    """instance names of a stage, from a DEF's COMPONENTS or a netlist (.v)"""
    if path.endswith(".v"):
        return {name: cell for name, (cell, pins) in pb.read_netlist(path)[2].items()}
    return read_components(path)


DEFAULT_FILES = dict(final_v="final.v", final_def="final.def", place_v="5_place.v", place_cells="5_place.def",
                     cts_cells="6_cts.def", route_cells="7_route.def", eco_cells="8_eco.def", place_log="5_place.log",
                     cts_log="6_cts.log", route_log="7_route.log", eco_log="8_eco.log")


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_routes(path):
    """net -> {layer: length in um}, from the routed NETS section of a DEF."""
    scale = None
    routes = {}
    section = False
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                if scale is None:
                    raise BadInput(f"{path}: no UNITS")
                return {name: {layer: value / scale for layer, value in layers.items()}
                        for name, layers in routes.items()}
            if not section:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                routes[net] = collections.defaultdict(float)
                rest = text
                if "+ ROUTED" not in rest:
                    continue
                text = rest[rest.index("+ ROUTED"):]
            if net is None:
                raise BadInput(f"{path}:{number}: a line outside any net")
            if text.startswith("(") or text.startswith("+ USE") or text.startswith("+ NONDEFAULTRULE") or text == ";":
                # connections and net attributes
                if "+ ROUTED" in text:
                    text = text[text.index("+ ROUTED"):]
                else:
                    continue
            found = re.match(r"^(?:\+ ROUTED|NEW)\s+(M\d+)\s+(?:TAPER\s+)?(.*?)\s*;?\s*$", text)
            if not found:
                raise BadInput(f"{path}:{number}: unread route line {text[:80]!r}")
            layer, body = found.groups()
            body = re.sub(r"RECT\s*\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)", " ", body)
            points = POINT.findall(body)
            leftover = POINT.sub(" ", body).split()
            if not points or any(not re.match(r"^VIA\w*$|^\w+_VIA\w*$|^via\w*$", word, re.I) for word in leftover):
                raise BadInput(f"{path}:{number}: unread route line {text[:80]!r}")
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    routes[net][layer] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
    raise BadInput(f"{path}: no END NETS")


def read_places(path):
    return pb.read_places(path)


def repair_trees(design, instances):
    """root net -> list of repair buffers under it, walking up through repair buffers as the
    breakdown does."""
    trees = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if pb.kind_of(design, name, cell) != "repair buffers":
            continue
        source = name
        for _ in range(200):
            net = instances[source][1].get("A")
            driver = design.driver.get(net)
            if driver is None or pb.kind_of(design, driver[0], instances[driver[0]][0]) != "repair buffers":
                break
            source = driver[0]
        trees[instances[source][1].get("A", "?")].append(name)
    return trees


def tree_nets(design, root):
    """nets of the tree below a root net through buffers of any kind (repair, hold), with the
    buffers passed and the end loads."""
    nets, buffers, loads = [], [], []
    stack = [root]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        nets.append(net)
        for load, pin in design.loads.get(net, []):
            cell = design.instances[load][0]
            kind = pb.kind_of(design, load, cell)
            if kind in ("repair buffers", "hold cells") and pin == "A":
                buffers.append(load)
                stack.extend(design.output_nets(load))
            else:
                loads.append((load, pin))
    return nets, buffers, loads


LOG_EVENTS = (
    (re.compile(r"\[INFO RSZ-002[78]\] Inserted (\d+) \S+ (input|output) buffers\.$"), "port buffers"),
    (re.compile(r"\[INFO RSZ-0038\] Inserted (\d+) buffers in \d+ nets\.$"), "design buffers"),
    (re.compile(r"\[INFO RSZ-9912\] Tie cells .*: added (\d+), moved \d+, removed \d+ buffers behind them\.$"), "tie buffers"),
    (re.compile(r"\[INFO RSZ-0040\] Inserted (\d+) buffers\.$"), "setup inserted"),
    (re.compile(r"\[INFO RSZ-0059\] Removed (\d+) buffers\.$"), "setup removed"),
    (re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.$"), "hold buffers"),
    (re.compile(r"\[INFO CTS-0018\]\s+Created (\d+) clock buffers\.$"), "clock buffers"),
    (re.compile(r"\[INFO GPL-0107\] Timing-driven: repair_design delta area: ([\d.]+) um\^2 \(\+[\d.]+%\)$"), "gpl area um2"),
    (re.compile(r"^clock balance: (\d+) buffers on \w+, .*$"), "clock balance"),
    (re.compile(r"\[INFO GPL-1013\] Total timing-driven delta area: ([\d.]+) \(\+[\d.]+%\)$"), "gpl total um2"),
)
# lines that tell of buffers added or taken away, each of which must match one of LOG_EVENTS
LOG_CLAIMS = re.compile(r"\[INFO (RSZ|CTS|GPL)-\d+\].*\b(Inserted|Removed|Created|added|delta area)\b|^clock balance:")
LOG_END = re.compile(r"^\[INFO LPN-0001\] (\w+): wall ")


def read_stage_log(path):
    """[(command, event, number)] in order; events are given to the command whose LPN-0001 line
    follows them (or to 'script' for the flow's own lines)."""
    events, pending = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            end = LOG_END.match(line)
            if end:
                events.extend((end.group(1), event, value) for event, value in pending)
                pending = []
                continue
            if not LOG_CLAIMS.search(line):
                continue
            for pattern, event in LOG_EVENTS:
                found = pattern.search(line)
                if found:
                    if event == "clock balance":
                        events.append(("clock balance", event, float(found.group(1))))
                    else:
                        pending.append((event, float(found.group(1))))
                    break
            else:
                raise BadInput(f"{path}:{number}: unread repair line {line[:100]!r}")
    events.extend(("(no LPN-0001 line)", event, value) for event, value in pending)
    return events


def pb_drive(cell):
    found = re.match(r"BUFx(\d+)", cell)
    return int(found.group(1)) if found else 0


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.rstrip("\n").split("\t")
            if number == 1 and words[0] == "pin":
                continue
            if len(words) != 2:
                raise BadInput(f"{path}:{number}: unread slack line {line.strip()[:80]!r}")
            pin, value = words
            try:
                slacks[pin] = float(value) if value not in ("", "INF", "inf") else None
            except ValueError:
                raise BadInput(f"{path}:{number}: slack is no number: {value!r}") from None
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", required=True, help="the top's build folder")
    parser.add_argument("--file", nargs="*", default=[],
                        help="KEY=PATH in place of a file of --build (final_v, final_def, place_v, place_cells, "
                             "cts_cells, route_cells, eco_cells: a DEF or netlist, place_log ... eco_log: '-' skips)")
    parser.add_argument("--power", required=True, help="sign-off power table (instances.tsv)")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the macros (tile, register file)")
    parser.add_argument("--source", default="u_gradient_reduce")
    parser.add_argument("--target", default="u_gradient_reduce")
    parser.add_argument("--sample", type=int, default=40)
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--seed", type=int, default=23)
    parser.add_argument("--pins-out", help="write the sampled nets' driver pins here, one a line")
    parser.add_argument("--pins-all", action="store_true", help="--pins-out writes the pins of all the nets")
    parser.add_argument("--slack-place", help="pin<TAB>slack ps at placement")
    parser.add_argument("--slack-final", help="pin<TAB>slack ps in the final layout")
    parser.add_argument("--tsv", help="write the sampled nets as a table here")
    parser.add_argument("--md", help="write the sampled nets as a compact markdown table here")
    parser.add_argument("--probe", nargs="*", default=[],
                        help="STEP=NETLIST of flow/place_probe.tcl: buffers on the same root nets after each step")
    parser.add_argument("--origin", nargs="*", default=[],
                        help="STEP=NETLIST: final buffers whose names that netlist already holds (e.g. after global placement)")
    parser.add_argument("--stack", type=float, default=5.0,
                        help="um of routed wire under which a buffer fed by a repair buffer counts as stacked")
    arguments = parser.parse_args()

    build = arguments.build
    try:
        files = {key: f"{build}/{name}" for key, name in DEFAULT_FILES.items()}
        for item in arguments.file:
            key, _, path = item.partition("=")
            if key not in files or not path:
                raise BadInput(f"--file {item!r}: KEY=PATH with KEY one of {', '.join(files)}")
            files[key] = path
        inputs, outputs, instances = pb.read_netlist(files["final_v"])
        macro_outputs = pb.read_macro_outputs(arguments.lef)
        power = pb.read_power(arguments.power)
        stage_cells = {stage: read_cell_names(files[f"{stage}_cells"]) for stage in STAGES}
        final_cells = read_components(files["final_def"])
        routes = read_routes(files["final_def"])
        places = pb.read_places(files["final_def"])
        logs = {stage: read_stage_log(files[f"{stage}_log"]) for stage in STAGES if files[f"{stage}_log"] != "-"}
        place_inputs, place_outputs, place_instances = pb.read_netlist(files["place_v"])
        probes = []
        for item in arguments.probe:
            step, _, path = item.partition("=")
            if not path:
                raise BadInput(f"--probe {item!r} is no STEP=NETLIST")
            probes.append((step, pb.read_netlist(path)))
        slack_place = read_slacks(arguments.slack_place) if arguments.slack_place else {}
        slack_final = read_slacks(arguments.slack_final) if arguments.slack_final else {}
    except (OSError, pb.BadInput, BadInput, UnicodeDecodeError) as error:
        print(f"unreadable: {error}", file=sys.stderr)
        return 1

    design = pb.Design(inputs, outputs, instances, macro_outputs, ["clk", "axi_clk"])
    cones = design.cone_units()
    trees = repair_trees(design, instances)
    chosen = {}
    for root, buffers in trees.items():
        source = pb.source_of(design, root)
        reached = set()
        for name in buffers:
            reached |= cones.get(name) or set()
        # the breakdown takes the cone of the last buffer it meets; all of a tree share the root's
        top = [name for name in buffers if design.driver.get(instances[name][1].get("A"), (None,))[0] not in buffers]
        reached = cones.get(top[0]) or {"unloaded"}
        target = " ".join(sorted({pb.tile_unit(unit) for unit in reached}))
        if source == arguments.source and target == arguments.target:
            chosen[root] = buffers
    if not chosen:
        print("unreadable: no net runs from the source to the target unit", file=sys.stderr)
        return 1

    place_design = pb.Design(place_inputs, place_outputs, place_instances, macro_outputs, ["clk", "axi_clk"])

    def first_stage(name):
        for stage in STAGES:
            if name in stage_cells[stage]:
                return stage
        return "final"

    # counts over all chosen nets
    by_kind_stage = collections.Counter()
    by_kind = collections.Counter()
    by_cell = collections.Counter()
    hold_on_trees = collections.Counter()
    mw = 0.0
    rows = []
    for root, buffers in chosen.items():
        for name in buffers:
            kind = kind_of_name(name)
            stage = first_stage(name)
            by_kind[kind] += 1
            by_kind_stage[(kind, stage)] += 1
            by_cell[instances[name][0]] += 1
            mw += power[name][1][3] * 1e3
        nets, passed, loads = tree_nets(design, root)
        for name in passed:
            if name not in buffers:
                hold_on_trees[first_stage(name)] += 1
        driver = design.driver.get(root)
        layers = collections.defaultdict(float)
        for net in nets:
            for layer, length in routes.get(net, {}).items():
                layers[layer] += length
        spots = [places[name] for name, _ in loads if name in places]
        if driver and driver[0] in places:
            spots.append(places[driver[0]])
        bbox = (max(x for x, y in spots) - min(x for x, y in spots) + max(y for x, y in spots)
                - min(y for x, y in spots)) if spots else 0.0
        buffer_spots = [places[name] for name in buffers if name in places]
        span = (max(x for x, y in buffer_spots) - min(x for x, y in buffer_spots)) if buffer_spots else 0.0
        # the same root net at placement
        place_nets, place_passed, place_loads = tree_nets(place_design, root) if root in place_design.loads \
            or root in place_design.driver else ([], [], [])
        place_repair = [name for name in place_passed if pb.REPAIR.match(name)]
        rows.append(dict(
            net=root, buffers=buffers, driver=driver, driver_cell=instances[driver[0]][0] if driver else "port",
            layers=dict(layers), length=sum(layers.values()), fanout=len(loads), bbox=bbox, span=span,
            mw=sum(power[name][1][3] for name in buffers) * 1e3, holds=[n for n in passed if n not in buffers],
            place_buffers=place_repair,
            sinks=sorted({re.sub(r"\\\[\d+\\\]|\[\d+\]", "", name.rsplit(".", 1)[0]) if "." in name else
                          instances[name][0] for name, _ in loads}),
        ))

    rows.sort(key=lambda row: row["net"])
    rng = random.Random(arguments.seed)
    top = sorted(rows, key=lambda row: (-len(row["buffers"]), row["net"]))[:arguments.top]
    rest = [row for row in rows if row not in top]
    sample = top + rng.sample(rest, min(arguments.sample, len(rest)))

    if arguments.pins_out:
        with open(arguments.pins_out, "w") as handle:
            for row in (rows if arguments.pins_all else sample):
                if row["driver"]:
                    handle.write(f"{row['driver'][0]}/{row['driver'][1]}\n")

    total = sum(len(row["buffers"]) for row in rows)
    print(f"# generated by scripts/repair_causes.py from " + ", ".join(f"{key}={path}" for key, path in files.items())
          + f" and {arguments.power}")
    print(f"nets from {arguments.source} to {arguments.target}: {len(rows)}, repair buffers {total}, "
          f"{mw:.3f} mW, {total / len(rows):.2f} a net")
    print(f"hold cells hanging in these trees (counted apart by the breakdown): {sum(hold_on_trees.values())} "
          f"({', '.join(f'{s} {n}' for s, n in hold_on_trees.items())})")
    print()
    print("buffers that each command reports in the stage logs (whole top)")
    print(f"{'stage':<7}{'command':<20}{'event':<16}{'number':>10}")
    for stage, events in logs.items():
        totals = collections.defaultdict(float)
        order = []
        for command, event, value in events:
            if (command, event) not in totals:
                order.append((command, event))
            totals[(command, event)] += value
        for command, event in order:
            value = totals[(command, event)]
            print(f"{stage:<7}{command:<20}{event:<16}{value:>10.{1 if event.endswith('um2') else 0}f}")
    print()
    print("cells by name in each stage's DEF (whole top)")
    names = ("rebuffer", "load_slew", "max_length", "wire", "hold", "input", "output")
    print(f"{'stage':<7}" + "".join(f"{name:>11}" for name in names))
    for stage, cells in list(stage_cells.items()) + [("final", final_cells)]:
        counted = collections.Counter(kind_of_name(name) for name in cells)
        print(f"{stage:<7}" + "".join(f"{counted[name]:>11}" for name in names))
    print()
    print("repair buffers by kind (name) and the stage whose DEF first holds them")
    stages = STAGES + ("final",)
    print(f"{'kind':<12}" + "".join(f"{stage:>8}" for stage in stages) + f"{'total':>8}")
    for kind, count in by_kind.most_common():
        print(f"{kind:<12}" + "".join(f"{by_kind_stage[(kind, stage)]:>8}" for stage in stages) + f"{count:>8}")
    print()
    print("repair buffer cells: " + ", ".join(f"{cell.replace('_ASAP7_75t', '')} {n}" for cell, n in by_cell.most_common()))
    print()
    # distributions over all nets
    lengths = sorted(row["length"] for row in rows)
    spans = sorted(row["bbox"] for row in rows)
    fanouts = collections.Counter(row["fanout"] for row in rows)
    counts = collections.Counter(len(row["buffers"]) for row in rows)
    drivers = collections.Counter(row["driver_cell"] for row in rows)
    placed = collections.Counter(len(row["place_buffers"]) for row in rows)
    layer_total = collections.defaultdict(float)
    for row in rows:
        for layer, length in row["layers"].items():
            layer_total[layer] += length

    def quart(values):
        return " / ".join(f"{values[int(q * (len(values) - 1))]:.1f}" for q in (0.0, 0.25, 0.5, 0.75, 1.0))

    print(f"routed length of the tree in um (min / q1 / median / q3 / max): {quart(lengths)}")
    print(f"driver-to-sinks half perimeter in um (min / q1 / median / q3 / max): {quart(spans)}")
    print(f"routed wire by layer, um: " + ", ".join(f"{layer} {length:.0f} ({100 * length / sum(layer_total.values()):.0f}%)"
                                                   for layer, length in sorted(layer_total.items())))
    print("fanout (end loads): " + ", ".join(f"{k}: {v}" for k, v in sorted(fanouts.items())))
    print("repair buffers a net, final: " + ", ".join(f"{k}: {v}" for k, v in sorted(counts.items())))
    print("repair buffers a net at placement (5_place.v, same root net): "
          + ", ".join(f"{k}: {v}" for k, v in sorted(placed.items())))
    print("driver cells: " + ", ".join(f"{cell.replace('_ASAP7_75t', '')} {n}" for cell, n in drivers.most_common(12)))
    print()
    # stacked buffers: fed by another repair buffer through less than --stack um of routed wire
    stacked = collections.Counter()
    stacked_kind = collections.Counter()
    stacked_mw = 0.0
    surplus = 0
    surplus_mw = 0.0
    sites = 0
    for row in rows:
        tree = set(row["buffers"])
        for name in row["buffers"]:
            net = instances[name][1].get("A")
            driver = design.driver.get(net, (None,))[0]
            wire = sum(routes.get(net, {}).values())
            if driver in tree and wire < arguments.stack:
                stacked_mw += power[name][1][3] * 1e3
                stacked[first_stage(name)] += 1
                stacked_kind[kind_of_name(name)] += 1
        xs = sorted((places[name][0], name) for name in row["buffers"] if name in places)
        groups = []
        last = None
        for x, name in xs:
            if last is None or x - last > 20.0:
                groups.append([])
            groups[-1].append(name)
            last = x
        for group in groups:
            # the strongest buffer of a site is taken as its needed one, the others as surplus
            group.sort(key=lambda name: -pb_drive(instances[name][0]))
            surplus += len(group) - 1
            surplus_mw += sum(power[name][1][3] for name in group[1:]) * 1e3
        groups = len(groups)
        sites += groups
        row["sites"] = groups
    print(f"stacked buffers (fed by a repair buffer of the same net through under {arguments.stack:g} um of wire): "
          f"{sum(stacked.values())} of {total} (" + ", ".join(f"{k} {v}" for k, v in stacked_kind.most_common())
          + "; first seen: " + ", ".join(f"{k} {v}" for k, v in stacked.most_common()) + f"), {stacked_mw:.3f} mW")
    print(f"buffer sites (buffers of a net within 20 um in x count as one site): {sites}, {sites / len(rows):.2f} a net; "
          f"buffers beyond one a site: {surplus}, {surplus_mw:.3f} mW (the strongest of a site kept)")
    for item in arguments.origin:
        step, _, path = item.partition("=")
        try:
            held = set(pb.read_netlist(path)[2])
        except (OSError, pb.BadInput) as error:
            raise BadInput(str(error)) from None
        kept = [name for row in rows for name in row["buffers"] if name in held]
        print(f"final buffers of these nets that {step} already held ({path}): {len(kept)}, "
              f"{sum(power[name][1][3] for name in kept) * 1e3:.3f} mW")
    print("by routed length of the tree: nets, buffers a net, sites a net")
    for low, high in ((0, 60), (60, 100), (100, 140), (140, 1e9)):
        part = [row for row in rows if low <= row["length"] < high]
        if part:
            print(f"  {low:>4}-{high if high < 1e9 else '':<4} um: {len(part):>5} nets, "
                  f"{sum(len(row['buffers']) for row in part) / len(part):.2f} buffers, "
                  f"{sum(row['sites'] for row in part) / len(part):.2f} sites, "
                  f"{sum(len(row['place_buffers']) for row in part) / len(part):.2f} at placement")
    kinds_of_driver = collections.Counter(row["driver"][0].split(".")[1] if row["driver"] and "." in row["driver"][0]
                                          else "other" for row in rows)
    print("driving registers by sub-unit: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds_of_driver.items())))
    for label, table_ in (("placement", slack_place), ("final", slack_final)):
        values = sorted(v for v in (table_.get(f"{row['driver'][0]}/{row['driver'][1]}") for row in rows if row["driver"])
                        if v is not None)
        if len(values) > 1:
            print(f"worst slack through the driver at {label}, {len(values)} nets, ps (min / q1 / median / q3 / max): "
                  f"{quart(values)}; under 50 ps: {sum(v < 50 for v in values)}")
    if probes:
        print()
        print("repair buffers on the same root nets after each step of the placement stage (flow/place_probe.tcl)")
        kinds = ("rebuffer", "load_slew", "max_length", "wire", "hold")
        print(f"{'step':<20}" + "".join(f"{kind:>11}" for kind in kinds) + f"{'total':>8}{'nets':>6}")
        for step, (p_inputs, p_outputs, p_instances) in probes:
            p_design = pb.Design(p_inputs, p_outputs, p_instances, macro_outputs, ["clk", "axi_clk"])
            counted = collections.Counter()
            found = 0
            for row in rows:
                if row["net"] not in p_design.loads and row["net"] not in p_design.driver:
                    continue
                found += 1
                _, passed, _ = tree_nets(p_design, row["net"])
                for name in passed:
                    counted[kind_of_name(name)] += 1
            print(f"{step:<20}" + "".join(f"{counted[kind]:>11}" for kind in kinds)
                  + f"{sum(counted.values()):>8}{found:>6}")
    print()
    print(f"sampled nets: the {arguments.top} with most buffers, then {arguments.sample} drawn with seed {arguments.seed}")
    header = ["net", "bufs", "sites", "kinds", "stage", "cells", "driver", "fo", "len", "hpwl", "layers", "place_bufs",
              "slack_place", "slack_final", "mW"]
    table = []
    for row in sample:
        kinds = collections.Counter(kind_of_name(name) for name in row["buffers"])
        stages_seen = collections.Counter(first_stage(name) for name in row["buffers"])
        cells = collections.Counter(re.sub(r"_ASAP7_75t_\w+", "", instances[name][0]) for name in row["buffers"])
        pin = f"{row['driver'][0]}/{row['driver'][1]}" if row["driver"] else ""
        layers = " ".join(f"{layer}:{length:.0f}" for layer, length in sorted(row["layers"].items()) if length >= 0.5)

        def slack(table_, pin=pin):
            if not table_:
                return ""
            if pin not in table_:
                raise BadInput(f"no slack for {pin}")
            return "" if table_[pin] is None else f"{table_[pin]:.1f}"
        table.append([row["net"], str(len(row["buffers"])), str(row["sites"]),
                      " ".join(f"{k}:{v}" for k, v in sorted(kinds.items())),
                      " ".join(f"{k}:{v}" for k, v in sorted(stages_seen.items())),
                      " ".join(f"{k}:{v}" for k, v in sorted(cells.items())),
                      re.sub(r"_ASAP7_75t_\w+", "", row["driver_cell"]), str(row["fanout"]), f"{row['length']:.1f}",
                      f"{row['bbox']:.1f}", layers, str(len(row["place_buffers"])),
                      slack(slack_place), slack(slack_final), f"{row['mw']:.4f}"])
    print("\t".join(header))
    for line in table:
        print("\t".join(line))
    if arguments.md:
        short = {"rebuffer": "r", "load_slew": "l", "max_length": "m", "place": "p", "cts": "c", "route": "r", "eco": "e"}

        def brief(text):
            return " ".join(f"{short.get(k, k)}{v}" for k, v in (item.split(":") for item in text.split()))
        with open(arguments.md, "w") as handle:
            handle.write("| net | bufs | sites | kind r/l/m | stage p/c/r | cells | driver | fo | len um | M6 um | at place | slack place | slack final |\n")
            handle.write("|---|---|---|---|---|---|---|---|---|---|---|---|---|\n")
            for line in table:
                row = dict(zip(header, line))
                m6 = dict(item.split(":") for item in row["layers"].split()).get("M6", "0")
                handle.write(f"| {row['net']} | {row['bufs']} | {row['sites']} | {brief(row['kinds'])} | {brief(row['stage'])} "
                             f"| {row['cells'].replace('BUF', '')} | {row['driver']} | {row['fo']} | {row['len']} | {m6} "
                             f"| {row['place_bufs']} | {row['slack_place']} | {row['slack_final']} |\n")
    if arguments.tsv:
        with open(arguments.tsv, "w") as handle:
            handle.write("\t".join(header) + "\n")
            for line in table:
                handle.write("\t".join(line) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BadInput as error:
        print(f"unreadable: {error}", file=sys.stderr)
        sys.exit(1)
