#!/usr/bin/env python3
import argparse
import csv
import math
import sys

LIMIT_PS = 100.0
COLUMNS = ("mode", "corner", "clock", "level", "instance", "pin", "arrival_ps")


def read_latencies(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            raise ValueError(f"{path} lacks the columns {', '.join(missing)}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if row["level"] not in ("top", "tile"):
                raise ValueError(f"{path}:{number}: level {row['level']!r} is neither top nor tile")
            try:
                arrival = float(row["arrival_ps"])
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{number}: arrival {row['arrival_ps']!r} is no number") from None
            if not math.isfinite(arrival):
                raise ValueError(f"{path}:{number}: arrival {row['arrival_ps']!r} is no number")
            rows.append((row["mode"], row["corner"], row["clock"], row["level"], row["instance"], row["pin"], arrival))
    if not rows:
        raise ValueError(f"{path} holds no register")
    return rows


def spread(registers):
    if not registers:
        return None
    earliest = min(registers, key=lambda register: (register[1], register[0]))
    latest = max(registers, key=lambda register: (register[1], register[0]))
    return latest[1] - earliest[1], earliest, latest


def describe(registers):
    found = spread(registers)
    if found is None:
        return "none"
    return f"{found[0]:.1f} ps ({len(registers)} registers)"


def check_insertion(key, registers, limit):
    # the insertion is the arrival midway between early and late, free of derates and of the axi_clk window
    mode, corner, clock = key
    pin, arrival = max(((pin, arrival) for level, instance, pin, arrival in registers), key=lambda item: (item[1], item[0]))
    passed = arrival <= limit
    print(f"{mode} {corner} {clock}: insertion {arrival:.1f} ps at {pin}, limit {limit:.1f} ps: "
          f"{'PASS' if passed else 'FAIL'}")
    return passed


def check_group(key, registers, limit):
    mode, corner, clock = key
    everything = [(pin, arrival) for level, instance, pin, arrival in registers]
    width, earliest, latest = spread(everything)
    passed = width <= limit
    print(f"{mode} {corner} {clock}: spread {width:.1f} ps over {len(everything)} registers, "
          f"limit {limit:.1f} ps: {'PASS' if passed else 'FAIL'}")
    print(f"  earliest {earliest[1]:.1f} ps {earliest[0]}")
    print(f"  latest {latest[1]:.1f} ps {latest[0]}")

    top = [(pin, arrival) for level, instance, pin, arrival in registers if level == "top"]
    tiles = [(pin, arrival) for level, instance, pin, arrival in registers if level == "tile"]
    line = f"  within the top {describe(top)}, within the tiles {describe(tiles)}"
    by_tile = {}
    for level, instance, pin, arrival in registers:
        if level == "tile":
            by_tile.setdefault(instance, []).append((pin, arrival))
    if by_tile:
        widest = max(sorted(by_tile), key=lambda instance: spread(by_tile[instance])[0])
        line += f", within one tile at most {spread(by_tile[widest])[0]:.1f} ps ({widest})"
    print(line)
    return passed


def main():
    parser = argparse.ArgumentParser(description="Spread of clock arrival over the registers of the hierarchy.")
    parser.add_argument("latencies", nargs="+", help="per-pin latency files of flow/flat_timing.tcl")
    parser.add_argument("--limit", type=float, default=LIMIT_PS, help="largest spread in ps")
    parser.add_argument("--max-insertion", type=float, default=None,
                        help="latest clock arrival in ps at the insertion corner, over every register")
    parser.add_argument("--insertion-corner", default="SS", help="corner of the insertion limit")
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    groups = {}
    seen = set()
    for path in arguments.latencies:
        try:
            rows = read_latencies(path)
        except (OSError, ValueError, csv.Error, UnicodeDecodeError) as error:
            print(f"unreadable: {error}")
            failed += 1
            continue
        for mode, corner, clock, level, instance, pin, arrival in rows:
            key = (mode, corner, clock)
            if (key, pin) in seen:
                print(f"unreadable: {path} gives {pin} of {' '.join(key)} a second time")
                failed += 1
                break
            seen.add((key, pin))
            groups.setdefault(key, []).append((level, instance, pin, arrival))

    for key in sorted(groups):
        if check_group(key, groups[key], arguments.limit):
            passed += 1
        else:
            failed += 1

    if arguments.max_insertion is not None:
        timed = [key for key in sorted(groups) if key[1] == arguments.insertion_corner]
        if not timed:
            print(f"unreadable: no register timed at {arguments.insertion_corner} for the insertion limit")
            failed += 1
        for key in timed:
            if check_insertion(key, groups[key], arguments.max_insertion):
                passed += 1
            else:
                failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
