#!/usr/bin/env python3
import argparse
import re
import sys

ENTRY = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)")


def main():
    parser = argparse.ArgumentParser(description="congested edges and overflow of a global-route congestion report")
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    status = 0
    for path in arguments.reports:
        try:
            text = open(path).read()
        except OSError as error:
            print(f"overflow: {error}")
            status = 1
            continue
        entries = text.count("violation type:")
        figures = [tuple(map(int, match)) for match in ENTRY.findall(text)]
        if len(figures) != entries:
            print(f"overflow: {path}: {entries} entries, {len(figures)} with figures")
            status = 1
            continue
        overflow = sum(usage - capacity for capacity, usage, _ in figures)
        print(f"{path}: {entries} congested gcells, overflow {overflow}")
    return status


if __name__ == "__main__":
    sys.exit(main())
