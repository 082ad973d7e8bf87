#!/usr/bin/env python3
import argparse
import bisect
import csv
import os
import re
import sys
from collections import defaultdict

KIT_LEF = "platforms/asap7/lef/asap7sc7p5t_28_{}_1x_220121a.lef"
KIT_FLAVOURS = ("R", "L", "SL")
CLOCK_PORTS = ("clk", "axi_clk")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL|TIE)")
REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_DRIVER = re.compile(r"^(BUF|INV)")
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
                    "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS",
                    "BEGINEXT"}


class ReadError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Macro:
    def __init__(self, name):
        self.name = name
        self.block = False
        self.width = None
        self.height = None
        self.pins = {}
        self.supply_pins = set()
        self.clock_pins = set()


def read_lef(path, macros):
    macro = None
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if macro is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = Macro(words[1])
                continue
            if pin is not None:
                if words[0] == "DIRECTION" and len(words) >= 2:
                    macro.pins[pin] = words[1]
                elif words[0] == "USE" and len(words) >= 2:
                    if words[1] in ("POWER", "GROUND"):
                        macro.supply_pins.add(pin)
                    elif words[1] == "CLOCK":
                        macro.clock_pins.add(pin)
                elif words == ["END", pin]:
                    macro.pins.setdefault(pin, "INPUT")
                    pin = None
                continue
            if words[0] == "CLASS" and len(words) >= 2:
                macro.block = words[1] == "BLOCK"
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                try:
                    macro.width, macro.height = float(words[1]), float(words[3])
                except ValueError:
                    raise ReadError(f"{path}:{number}: bad SIZE of {macro.name}") from None
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif words == ["END", macro.name]:
                if macro.width is None:
                    raise ReadError(f"{path}: macro {macro.name} has no SIZE")
                macros[macro.name] = macro
                macro = None
    if macro is not None:
        raise ReadError(f"{path}: macro {macro.name} is not closed")


def read_group(path):
    with open(path, newline="") as handle:
        rows = [row for row in csv.reader(handle) if row]
    if not rows or [field.strip() for field in rows[0]] != ["kind", "master"]:
        raise ReadError(f"{path}: the first line must be kind,master")
    kinds = {}
    for row in rows[1:]:
        if len(row) != 2 or not row[0].strip() or not row[1].strip():
            raise ReadError(f"{path}: bad line {','.join(row)}")
        kind, master = row[0].strip(), row[1].strip()
        if kind in kinds:
            raise ReadError(f"{path}: kind {kind} appears twice")
        kinds[kind] = master
    if "tie" not in kinds or len(kinds) < 2:
        raise ReadError(f"{path}: a group needs the tie and at least one spare")
    return kinds


class Spare:
    def __init__(self, name, master, group, kind):
        self.name = name
        self.master = master
        self.group = group
        self.kind = kind
        self.x = None
        self.y = None
        self.orientation = None


class Design:
    def __init__(self):
        self.scale = None
        self.components = 0
        self.masters = {}
        self.spares = {}
        self.logic = 0
        self.registers = []
        self.unplaced_registers = []
        self.nets = {}
        self.pin_net = {}
        self.clock_nets = set()
        self.ports = {}


def centre(macro, x, y, orientation):
    width, height = macro.width, macro.height
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def statements(handle, section, path):
    words = []
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if not words and fields[0] == "END":
            if fields[1:2] != [section]:
                raise ReadError(f"{path}: {section} closed by {' '.join(fields)}")
            return
        for field in fields:
            if field == ";":
                yield words
                words = []
            else:
                words.append(field)
    raise ReadError(f"{path}: {section} section is not closed")


def read_components(handle, path, declared, design, macros):
    for words in statements(handle, "COMPONENTS", path):
        if len(words) < 3 or words[0] != "-":
            raise ReadError(f"{path}: cannot read component {' '.join(words[:6])}")
        name, master_name = words[1], words[2]
        macro = macros.get(master_name)
        if macro is None:
            raise ReadError(f"{path}: master {master_name} of {plain(name)} is in none of the LEFs")
        design.components += 1
        design.masters[name] = master_name

        # placement
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                try:
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise ValueError
                    x, y = int(words[index + 2]), int(words[index + 3])
                    orientation = words[index + 5]
                except (IndexError, ValueError):
                    raise ReadError(f"{path}: cannot read the location of {plain(name)}") from None
                if orientation not in ORIENTATIONS:
                    raise ReadError(f"{path}: bad orientation {orientation} of {plain(name)}")
                location = (x / design.scale, y / design.scale, orientation)
                break

        # spares by name, then own logic
        if name.startswith("spare_"):
            match = SPARE.match(name)
            if match is None:
                raise ReadError(f"{path}: {plain(name)} does not fit spare_<group>_<kind>")
            spare = Spare(name, master_name, int(match[1]), match[2])
            if location is not None:
                spare.x, spare.y = centre(macro, location[0], location[1], location[2])
                spare.orientation = location[2]
            design.spares[name] = spare
            continue
        if macro.block or NOT_LOGIC.match(master_name):
            continue
        design.logic += 1
        if REGISTER.match(master_name) and "CLK" in macro.pins:
            if location is None:
                design.unplaced_registers.append(name)
            else:
                design.registers.append((name, *centre(macro, *location)))

    if design.components != declared:
        raise ReadError(f"{path}: COMPONENTS declares {declared} but lists {design.components}")


def read_nets(handle, path, design):
    wanted = design.spares
    name = None
    pins = []
    use = None
    routing = False
    carry = []
    for line in handle:
        # wiring lines of a routed net hold neither connections nor the USE, and are most of the file
        if routing and ";" not in line and "USE" not in line:
            continue
        words = carry + line.split()
        carry = []
        if not words:
            continue
        if name is None and words[0] == "END":
            if words[1:2] != ["NETS"]:
                raise ReadError(f"{path}: NETS closed by {' '.join(words)}")
            return
        index = 0
        while index < len(words):
            word = words[index]
            if name is None:
                if word != "-":
                    raise ReadError(f"{path}: cannot read net statement at {' '.join(words[index:index + 4])}")
                if index + 1 >= len(words):
                    carry = words[index:]
                    break
                name = words[index + 1]
                index += 2
                continue
            if word == ";":
                if any(instance in wanted for instance, _ in pins):
                    design.nets[name] = pins
                    for item in pins:
                        design.pin_net[item] = name
                    if use == "CLOCK" or any(instance == "PIN" and pin in CLOCK_PORTS for instance, pin in pins):
                        design.clock_nets.add(name)
                name, pins, use, routing = None, [], None, False
                index += 1
                continue
            if routing:
                if word == "USE" and index + 1 < len(words):
                    use = words[index + 1]
                    index += 2
                else:
                    index += 1
                continue
            if word == "(":
                try:
                    close = words.index(")", index)
                except ValueError:
                    carry = words[index:]
                    break
                if close - index < 3:
                    raise ReadError(f"{path}: cannot read a connection of net {plain(name)}")
                instance, pin = words[index + 1], words[index + 2]
                if instance == "*":
                    raise ReadError(f"{path}: net {plain(name)} has a wildcard connection")
                if instance != "PIN" and instance not in design.masters:
                    raise ReadError(f"{path}: net {plain(name)} names unknown instance {plain(instance)}")
                pins.append((instance, pin))
                index = close + 1
            elif word == "+":
                routing = True
                index += 1
            else:
                raise ReadError(f"{path}: unexpected {word} in net {plain(name)}")
    raise ReadError(f"{path}: NETS section is not closed")


def read_ports(handle, path, design):
    for words in statements(handle, "PINS", path):
        if len(words) < 2 or words[0] != "-":
            raise ReadError(f"{path}: cannot read pin {' '.join(words[:6])}")
        direction = "INPUT"
        for index, word in enumerate(words[:-1]):
            if word == "DIRECTION" and words[index - 1] == "+":
                direction = words[index + 1]
        design.ports[words[1]] = direction


def read_def(path, macros):
    design = Design()
    seen = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            try:
                if keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    design.scale = int(words[3])
                    continue
                if keyword in ("COMPONENTS", "PINS", "NETS"):
                    declared = int(words[1])
            except (IndexError, ValueError):
                raise ReadError(f"{path}: cannot read {line.strip()}") from None

            if keyword == "COMPONENTS":
                if design.scale is None:
                    raise ReadError(f"{path}: COMPONENTS comes before UNITS DISTANCE MICRONS")
                read_components(handle, path, declared, design, macros)
            elif keyword == "PINS":
                read_ports(handle, path, design)
            elif keyword == "NETS":
                if "COMPONENTS" not in seen:
                    raise ReadError(f"{path}: NETS comes before COMPONENTS")
                read_nets(handle, path, design)
            elif keyword in SKIPPED_SECTIONS:
                closing = "ENDEXT" if keyword == "BEGINEXT" else f"END {keyword}"
                for skipped in handle:
                    if skipped.lstrip().startswith(closing):
                        break
                else:
                    raise ReadError(f"{path}: {keyword} section is not closed")
            seen.add(keyword)

    for section in ("COMPONENTS", "NETS"):
        if section not in seen:
            raise ReadError(f"{path} has no {section} section")
    return design


class Report:
    def __init__(self, show):
        self.show = show
        self.failed = []

    def result(self, check, offenders, summary):
        for line in offenders[: self.show]:
            print(f"  {line}")
        if len(offenders) > self.show:
            print(f"  ... and {len(offenders) - self.show} more")
        status = "FAIL" if offenders else "PASS"
        print(f"{check:12s} {status}  {summary}")
        if offenders:
            self.failed.append(check)


def input_pins(macro):
    return [pin for pin, direction in macro.pins.items() if direction != "OUTPUT" and pin not in macro.supply_pins]


def output_pins(macro):
    return [pin for pin, direction in macro.pins.items() if direction == "OUTPUT" and pin not in macro.supply_pins]


def check_composition(report, design, kinds, macros):
    members = defaultdict(dict)
    offenders = []
    for spare in design.spares.values():
        if spare.kind not in kinds:
            offenders.append(f"{spare.name}: kind {spare.kind} is not in the group list")
        elif spare.master != kinds[spare.kind]:
            offenders.append(f"{spare.name}: master {spare.master}, expected {kinds[spare.kind]}")
        if spare.orientation is None:
            offenders.append(f"{spare.name}: not placed")
        members[spare.group][spare.kind] = spare
    for group in sorted(members):
        missing = [kind for kind in kinds if kind not in members[group]]
        if missing:
            offenders.append(f"group {group}: missing {' '.join(missing)}")
    if members:
        gaps = sorted(set(range(max(members) + 1)) - set(members))
        if gaps:
            offenders.append(f"groups not numbered from 0 without gaps, absent: {' '.join(map(str, gaps))}")
    else:
        offenders.append("no spare groups")
    if "L" not in macros[kinds["tie"]].pins:
        offenders.append(f"tie master {kinds['tie']} has no pin L")
    report.result("composition", offenders, f"{len(members)} groups of {len(kinds) - 1} spares and a tie")
    return members


def check_count(report, design, share, used=frozenset()):
    spares = sum(1 for spare in design.spares.values() if spare.kind != "tie" and spare.name not in used)
    achieved = 100.0 * spares / design.logic if design.logic else 0.0
    offenders = []
    if design.logic == 0:
        offenders.append("no logic cells")
    elif spares < share / 100.0 * design.logic:
        offenders.append(f"{spares} spares is below {share:.2f} % of {design.logic}")
    report.result("count", offenders, f"{spares} spares, {design.logic} logic cells, share {achieved:.2f} % "
                                      f"(limit {share:.2f} %)")


def clock_input(spare, pin, macros):
    return pin == "CLK" or pin in macros[spare.master].clock_pins


def check_ties(report, design, members, macros, used=frozenset()):
    offenders = []
    tie_nets = {}
    for group, kinds in members.items():
        tie = kinds.get("tie")
        if tie is not None:
            tie_nets[group] = design.pin_net.get((tie.name, "L"))
            if tie_nets[group] is None:
                offenders.append(f"{tie.name}: L is not connected")

    inputs = 0
    for spare in design.spares.values():
        if spare.kind == "tie" or spare.name in used:
            continue
        for pin in input_pins(macros[spare.master]):
            inputs += 1
            net = design.pin_net.get((spare.name, pin))
            if net is None:
                offenders.append(f"{spare.name}/{pin}: not connected")
            elif clock_input(spare, pin, macros):
                if net not in design.clock_nets:
                    offenders.append(f"{spare.name}/{pin}: on {plain(net)}, not a clock net")
            elif net != tie_nets.get(spare.group):
                offenders.append(f"{spare.name}/{pin}: on {plain(net)}, not on the tie net of group {spare.group}")

    for group, net in sorted((group, net) for group, net in tie_nets.items() if net is not None):
        for instance, pin in design.nets[net]:
            spare = design.spares.get(instance)
            if spare is not None and spare.group == group:
                if spare.kind == "tie" and pin == "L":
                    continue
                tied = pin in input_pins(macros[spare.master]) and not clock_input(spare, pin, macros)
                if spare.kind != "tie" and tied:
                    continue
            offenders.append(f"tie net {plain(net)} of group {group} also carries {plain(instance)}/{pin}")
    if inputs == 0:
        offenders.append("no spare inputs")
    report.result("ties", offenders, f"{inputs} spare inputs on {len(tie_nets)} tie nets and the clock")


def check_outputs(report, design, macros, used=frozenset()):
    offenders = []
    outputs = 0
    for spare in design.spares.values():
        if spare.name in used:
            continue
        macro = macros[spare.master]
        for pin in output_pins(macro):
            if spare.kind == "tie" and pin == "L":
                continue
            outputs += 1
            net = design.pin_net.get((spare.name, pin))
            if net is None:
                continue
            others = [f"{plain(instance)}/{other}" for instance, other in design.nets[net]
                      if (instance, other) != (spare.name, pin)]
            if others:
                offenders.append(f"{spare.name}/{pin}: {plain(net)} loads {' '.join(others[:4])}")
    if outputs == 0:
        offenders.append("no spare outputs")
    report.result("outputs", offenders, f"{outputs} spare outputs unloaded")


def check_used(report, design, macros, used):
    """Every spare that a change lists is in the layout and in use: an input off its tie or an output loaded."""
    offenders = []
    for name in sorted(used):
        spare = design.spares.get(name)
        if spare is None:
            offenders.append(f"{name}: listed as used, but no such spare")
            continue
        tie = [other for other in design.spares.values() if other.group == spare.group and other.kind == "tie"]
        tie_net = design.pin_net.get((tie[0].name, "L")) if tie else None
        inputs = [design.pin_net.get((name, pin)) for pin in input_pins(macros[spare.master])
                  if not clock_input(spare, pin, macros)]
        loaded = False
        for pin in output_pins(macros[spare.master]):
            net = design.pin_net.get((name, pin))
            if net is not None and any((instance, other) != (name, pin) for instance, other in design.nets[net]):
                loaded = True
        if all(net == tie_net for net in inputs) or not loaded:
            offenders.append(f"{name}: listed as used, but its inputs are on the tie or its output drives nothing")
    report.result("used", offenders, f"{len(used)} spares listed as used by the change, each in use")


def group_centres(members):
    centres = []
    for group, kinds in members.items():
        placed = [spare for spare in kinds.values() if spare.kind != "tie" and spare.x is not None]
        if placed:
            centres.append((sum(spare.x for spare in placed) / len(placed),
                            sum(spare.y for spare in placed) / len(placed), group))
    return sorted(centres)


def nearest(centres, keys, x, y):
    # centres are sorted by x, so the walk out from x stops once the x offset alone exceeds the best
    best = (float("inf"), None)
    start = bisect.bisect_left(keys, x)
    for step in (1, -1):
        index = start if step == 1 else start - 1
        while 0 <= index < len(centres):
            cx, cy, group = centres[index]
            if abs(cx - x) >= best[0]:
                break
            distance = abs(cx - x) + abs(cy - y)
            if distance < best[0]:
                best = (distance, group)
            index += step
    return best


def check_distance(report, design, centres, limit):
    offenders = [f"{plain(name)}: not placed" for name in design.unplaced_registers]
    if not centres:
        offenders.append("no spare groups to measure from")
        report.result("distance", offenders, f"{len(design.registers)} registers (limit {limit:.2f} um)")
        return
    keys = [centre[0] for centre in centres]
    worst = (0.0, None, None)
    far = []
    for name, x, y in design.registers:
        distance, group = nearest(centres, keys, x, y)
        if distance > worst[0] or worst[1] is None:
            worst = (distance, name, group)
        if distance > limit:
            far.append((distance, name, group))
    for distance, name, group in sorted(far, reverse=True):
        shown = "no group" if group is None else f"{distance:.2f} um from group {group}"
        offenders.append(f"{plain(name)}: {shown}")
    if not design.registers and not design.unplaced_registers:
        offenders.append("no registers")
    where = f", at {plain(worst[1])} from group {worst[2]}" if worst[2] is not None else ""
    report.result("distance", offenders, f"{len(design.registers)} registers, worst {worst[0]:.2f} um{where} "
                                         f"(limit {limit:.2f} um)")


def drivers(design, net, macros):
    found = []
    for instance, pin in design.nets[net]:
        if instance == "PIN":
            if design.ports.get(pin, "INPUT") != "OUTPUT":
                found.append((instance, pin, None))
        elif macros[design.masters[instance]].pins.get(pin) == "OUTPUT":
            found.append((instance, pin, design.masters[instance]))
    return found


def check_drivers(report, design, members, macros, used=frozenset()):
    offenders = []
    inputs = 0
    for spare in design.spares.values():
        if spare.kind == "tie" or spare.name in used:
            continue
        tie = members[spare.group].get("tie")
        for pin in input_pins(macros[spare.master]):
            inputs += 1
            net = design.pin_net.get((spare.name, pin))
            if net is None:
                offenders.append(f"{spare.name}/{pin}: not connected")
                continue
            # clock drivers are not traced back to the port, a buffer or inverter on a clock net is accepted
            found = drivers(design, net, macros)
            if clock_input(spare, pin, macros) and net in design.clock_nets:
                allowed = [(instance, driver, master) for instance, driver, master in found
                           if (instance == "PIN" and driver in CLOCK_PORTS) or (master and CLOCK_DRIVER.match(master))]
            elif tie is not None and net == design.pin_net.get((tie.name, "L")):
                allowed = [item for item in found if item[:2] == (tie.name, "L")]
            else:
                offenders.append(f"{spare.name}/{pin}: on {plain(net)}, neither its tie net nor a clock net")
                continue
            if len(found) != 1 or len(allowed) != 1:
                names = " ".join(f"{plain(instance)}/{driver}" for instance, driver, _ in found) or "nothing"
                offenders.append(f"{spare.name}/{pin}: {plain(net)} driven by {names}")
    if inputs == 0:
        offenders.append("no spare inputs")
    report.result("drivers", offenders, f"{inputs} spare inputs driven by their tie or the clock tree only")


def write_map(path, members, centres, kinds, used=frozenset()):
    where = {group: (x, y) for x, y, group in centres}
    rank = {kind: index for index, kind in enumerate(kinds)}
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "master", "kind", "group", "x_um", "y_um", "orientation",
                         "group_centre_x_um", "group_centre_y_um"])
        for group in sorted(members):
            centre_x, centre_y = where.get(group, (None, None))
            ordered = sorted(members[group].values(), key=lambda spare: (rank.get(spare.kind, len(rank)), spare.kind))
            for spare in ordered:
                if spare.name in used:
                    continue
                writer.writerow([spare.name, spare.master, spare.kind, group, number(spare.x), number(spare.y),
                                 spare.orientation or "", number(centre_x), number(centre_y)])


def number(value):
    return "" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Checks the spare-cell groups of a placed or routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs (register file, tile abstract)")
    parser.add_argument("--group", default="flow/spare_group.csv", help="kinds and masters of one group")
    parser.add_argument("--share", type=float, default=1.0, help="least spares in percent of the logic cells")
    parser.add_argument("--distance", type=float, default=30.0, help="largest register to group distance in um")
    parser.add_argument("--routed", action="store_true", help="also check the drivers of every spare input")
    parser.add_argument("--map", help="write the spare map to this CSV file")
    parser.add_argument("--show", type=int, default=10, help="offenders to print a check")
    parser.add_argument("--used", help="change list whose 'use' lines name the spares that a change took")
    args = parser.parse_args()

    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise ReadError("FLOW_HOME is not set, so the standard-cell LEFs cannot be found")
        kinds = read_group(args.group)
        macros = {}
        for path in [os.path.join(flow_home, KIT_LEF.format(flavour)) for flavour in KIT_FLAVOURS] + args.lef:
            read_lef(path, macros)
        for kind, master in kinds.items():
            if master not in macros:
                raise ReadError(f"{args.group}: master {master} of {kind} is in none of the LEFs")
        design = read_def(args.def_file, macros)
        used = set()
        if args.used:
            with open(args.used) as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] == "use":
                        if len(fields) < 2:
                            raise ReadError(f"{args.used}: can't read line: {line.strip()}")
                        used.add(fields[1])
            if not used:
                raise ReadError(f"{args.used}: no spare is listed as used")
    except (OSError, ReadError, ValueError, IndexError) as error:
        print(f"check_spares: {error}", file=sys.stderr)
        return 1

    report = Report(args.show)
    members = check_composition(report, design, kinds, macros)
    check_count(report, design, args.share, used)
    check_ties(report, design, members, macros, used)
    check_outputs(report, design, macros, used)
    if args.used:
        check_used(report, design, macros, used)
    centres = group_centres(members)
    check_distance(report, design, centres, args.distance)
    if args.routed:
        check_drivers(report, design, members, macros, used)
    if args.map:
        try:
            write_map(args.map, members, centres, kinds, used)
        except OSError as error:
            print(f"check_spares: {error}", file=sys.stderr)
            return 1

    status = "FAIL " + " ".join(report.failed) if report.failed else "PASS"
    print(f"check_spares: {status}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
