#!/usr/bin/env python3
"""A mode's constraints as the DSP top sees the block, with clocks and port budgets at its pins.

The block's own constraints count a port budget from the mean clock arrival at its registers, so at the
pins each budget takes the block's mean insertion of its clock, from the flat timing of each corner.
"""
import argparse
import csv
import os
import re
import sys

DROPPED = ("source", "set_driving_cell", "set_load", "set_max_transition")


class ReadError(Exception):
    pass


def words(line):
    """A Tcl command line split into words, keeping braced and bracketed groups whole."""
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


def read_insertion(paths):
    """Mean clock arrival over every register, by corner and clock, from the flat clock latency files."""
    insertion = {}
    for path in paths:
        sums = {}
        try:
            with open(path, newline="") as handle:
                reader = csv.DictReader(handle, delimiter="\t")
                for row in reader:
                    key = (row["corner"], row["clock"])
                    total, count = sums.get(key, (0.0, 0))
                    sums[key] = (total + float(row["arrival_ps"]), count + 1)
        except (OSError, KeyError, TypeError, ValueError) as error:
            raise ReadError(f"cannot read {path}: {error}") from None
        if not sums:
            raise ReadError(f"{path} holds no register")
        for (corner, clock), (total, count) in sums.items():
            insertion.setdefault(corner, {})[clock] = total / count
    return insertion


def clock_settings(sdc_text):
    """Each clock's own uncertainty and its source latency window."""
    uncertainty = {}
    window = {}
    for line in sdc_text.split("\n"):
        parts = words(line.strip())
        if len(parts) == 4 and parts[0] == "set_clock_uncertainty" and parts[1] in ("-setup", "-hold"):
            clock = re.fullmatch(r"\[get_clocks (\w+)\]", parts[3])
            if clock:
                uncertainty.setdefault(clock.group(1), {})[parts[1][1:]] = float(parts[2])
        if len(parts) == 5 and parts[:2] == ["set_clock_latency", "-source"] and parts[2] in ("-early", "-late"):
            clock = re.fullmatch(r"\[get_clocks (\w+)\]", parts[4])
            if clock:
                window.setdefault(clock.group(1), {})[parts[2][1:]] = float(parts[3])
    return uncertainty, window


def figure(value):
    return f"{value:g}"


def convert(sdc_text, insertion, source_name):
    corners = sorted(insertion)
    clocks = sorted({clock for corner in corners for clock in insertion[corner]})
    for corner in corners:
        if sorted(insertion[corner]) != clocks:
            raise ReadError(f"corner {corner} lacks the insertion of a clock")

    uncertainty, window = clock_settings(sdc_text)
    lines = []
    comments = []
    outside = {}
    seen_clocks = set()
    restated = set()

    section = [0]

    # the block's section comments stay with the commands that are kept under them
    def keep(line):
        if comments and lines and lines[-1] != "" and section[0] == len(lines):
            lines.append("")
        if section[0] > len(lines) - 1 or lines[-1] == "":
            section[0] = len(lines)
        lines.extend(comments)
        comments.clear()
        lines.append(line)

    for number, raw in enumerate(sdc_text.split("\n"), 1):
        line = raw.strip()
        if not line:
            comments.clear()
            if lines and lines[-1] != "":
                lines.append("")
            section[0] = len(lines)
            continue
        if line.startswith("#"):
            comments.append(line)
            continue
        parts = words(line)
        command = parts[0]

        # block-only settings and the driver block of the view writer
        if command in DROPPED or command.startswith("if") or command == "}":
            continue
        if command == "set_timing_derate" and any(part.startswith("[get_lib_cells") for part in parts):
            continue

        match = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", line)
        if match:
            outside[match.group(1)] = match.group(2)
            continue

        # a source latency window becomes an uncertainty between the two clocks, which only paths between
        # them see; as a latency it would also move every port budget of the clock against itself
        if command == "set_clock_latency" and "-source" in parts:
            clock = re.fullmatch(r"\[get_clocks (\w+)\]", parts[-1])
            if not clock or clock.group(1) not in window or set(window[clock.group(1)]) != {"early", "late"}:
                raise ReadError(f"{source_name}:{number}: expected an early and a late source latency of one clock")
            name = clock.group(1)
            if name in restated:
                continue
            restated.add(name)
            early, late = -window[name]["early"], window[name]["late"]
            notes = [index for index in range(section[0], len(lines)) if lines[index].startswith("#")]
            for index in reversed(notes[1:]):
                del lines[index]
            comments[:] = [f"# the {name} window: its rising edge at the pin may lie {figure(early)} ps before and "
                           f"{figure(late)} ps after",
                           "# the coincident edge of the other clocks, which only paths between the clocks see"]
            own = uncertainty.get(name, {})
            if set(own) != {"setup", "hold"}:
                raise ReadError(f"{source_name}: {name} has no setup and hold uncertainty")
            for other in sorted(seen_clocks - {name}):
                for launch, capture, setup, hold in ((other, name, early, late), (name, other, late, early)):
                    for check, shift in (("setup", setup), ("hold", hold)):
                        keep(f"set_clock_uncertainty -from [get_clocks {launch}] -to [get_clocks {capture}] "
                             f"-{check} {figure(own[check] + shift)}")
            continue

        if command == "create_clock":
            name = parts[parts.index("-name") + 1]
            if name not in clocks:
                raise ReadError(f"{source_name}:{number}: clock {name} has no insertion in the flat timing")
            seen_clocks.add(name)

        if command in ("set_input_delay", "set_output_delay") and parts[1].startswith("{*}$"):
            variable = parts[1][4:]
            if variable not in outside:
                raise ReadError(f"{source_name}:{number}: {variable} is no clock reference")
            clock = outside[variable]
            options = parts[2:-1]
            if len(options) != 2 or options[0] not in ("-max", "-min"):
                raise ReadError(f"{source_name}:{number}: expected one -max or -min budget")
            budget = options[1]
            sign = "+" if command == "set_input_delay" else "-"
            keep(f"{command} -clock {clock} {options[0]} [expr {{{budget} {sign} "
                 f"[dict get $insertion {clock}]}}] {parts[-1]}")
            continue

        if "at_mean_arrival" in line or "{*}$" in line:
            raise ReadError(f"{source_name}:{number}: cannot restate '{line}'")
        keep(line)

    if not seen_clocks:
        raise ReadError(f"{source_name} creates no clock")

    table = " ".join(
        f"{corner} {{{' '.join(f'{clock} {insertion[corner][clock]:.1f}' for clock in clocks)}}}" for corner in corners)
    head = [
        "# times in ps, at the block's pins",
        "# every port budget counts from the clock edge at the pin, so it holds the block's mean clock insertion",
        f"# at the corner that pol_tracker_corner names ({' or '.join(corners)}), which must be set before this file is read",
        f"set insertion [dict get {{{table}}} $pol_tracker_corner]",
    ]
    while lines and lines[-1] == "":
        lines.pop()
    return head + [""] + lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("sdc", help="the block's constraints of one mode")
    parser.add_argument("latencies", nargs="+", help="clock latency files of flow/flat_timing.tcl, one a corner")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        text = open(arguments.sdc).read()
        body = convert(text, read_insertion(arguments.latencies), arguments.sdc)
    except (OSError, ReadError) as error:
        print(f"owner_sdc: {error}")
        return 1
    header = f"# generated by scripts/owner_sdc.py from {arguments.sdc} and the flat timing of the routed block (make views)"
    with open(arguments.out, "w") as handle:
        handle.write("\n".join([header] + body) + "\n")
    print(f"owner_sdc: {os.path.basename(arguments.out)} written from {arguments.sdc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
