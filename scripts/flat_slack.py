#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^(\w+)\s+(\w+)\s+setup\s+(-?[\d.]+) ps\s+hold\s+(-?[\d.]+) ps\s+setup tns\s+(-?[\d.]+) ps$")
RUNS = ("func SS", "func FF", "shift SS", "shift FF")


def main():
    parser = argparse.ArgumentParser(description="setup and hold slack of the flat timing runs")
    parser.add_argument("summary")
    parser.add_argument("--setup-min", type=float, default=0.0, help="least setup slack at SS, in ps")
    parser.add_argument("--hold-min", type=float, default=0.0, help="least hold slack at FF, in ps")
    arguments = parser.parse_args()
    try:
        lines = [line.strip() for line in open(arguments.summary) if line.strip()]
    except OSError as error:
        print(f"flat slack: {error}")
        return 1

    found = {}
    for line in lines:
        match = LINE.match(line)
        if not match:
            print(f"flat slack: unreadable line in {arguments.summary}: {line}")
            return 1
        mode, corner, setup, hold, _ = match.groups()
        found[f"{mode} {corner}"] = (float(setup), float(hold))

    failed = 0
    for run in RUNS:
        if run not in found:
            print(f"FAIL {run}: no run in {arguments.summary}")
            failed += 1
            continue
        setup, hold = found[run]
        corner = run.split()[1]
        good = setup >= (arguments.setup_min if corner == "SS" else 0) and \
            hold >= (arguments.hold_min if corner == "FF" else 0)
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {run}: setup {setup:.1f} ps, hold {hold:.1f} ps")
    print(f"{len(RUNS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
