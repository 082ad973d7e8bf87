#!/usr/bin/env python3
import argparse
import pathlib
import sys

from mutant_bench import ROOT, bench_plan, fail, kit_cells, run_all

TARGET = "rtl/axi_regfile.sv"
SOURCE_PREFIX = "build/eco2/src/"
JOBS = 4
COPIES = 8

IDENTITY = "32'h5054_0300 + 32'(TAPS)"
READ = "read_value[3:0] = {limit_hold_q, hold_q, mode_q, adapt_q};"
RESET = "limit_hold_q <= 1'b0;"
WRITE = "limit_hold_q <= data_q[3];"
STOP = "assign adapt_stop = limit_hold_q & flag_q[2];"
COPY = "adapt[copy] <= adapt_q & ~adapt_stop;"


def copy_mutants():
    # one copy of adapt that ignores the stop; every copy but 0 moves only while a tap write opens the gate
    return [(f"copy_{copy}_not_stopped", COPY, f"adapt[copy] <= adapt_q & ~(adapt_stop & (copy != {copy}));")
            for copy in range(COPIES)]


# name, text of the release 2.2 axi_regfile and its replacement, each text found exactly once
MUTANTS = [
    ("id_bit_8", IDENTITY, "32'h5054_0200 + 32'(TAPS)"),
    ("id_bit_9", IDENTITY, "32'h5054_0100 + 32'(TAPS)"),
    ("id_bit_10", IDENTITY, "32'h5054_0700 + 32'(TAPS)"),
    ("id_without_taps", IDENTITY, "32'h5054_0300"),
    ("read_bit_3_dropped", READ, "read_value[2:0] = {hold_q, mode_q, adapt_q};"),
    ("read_bit_3_from_hold", READ, "read_value[3:0] = {hold_q, hold_q, mode_q, adapt_q};"),
    ("read_bit_3_inverted", READ, "read_value[3:0] = {~limit_hold_q, hold_q, mode_q, adapt_q};"),
    ("read_bit_3_from_stop", READ, "read_value[3:0] = {adapt_stop, hold_q, mode_q, adapt_q};"),
    ("read_bit_2_from_limit_hold", READ, "read_value[3:0] = {limit_hold_q, limit_hold_q, mode_q, adapt_q};"),
    ("reset_value_set", RESET, "limit_hold_q <= 1'b1;"),
    ("reset_keeps_value", RESET, "limit_hold_q <= limit_hold_q;"),
    ("write_from_bit_0", WRITE, "limit_hold_q <= data_q[0];"),
    ("write_from_bit_2", WRITE, "limit_hold_q <= data_q[2];"),
    ("write_from_bit_4", WRITE, "limit_hold_q <= data_q[4];"),
    ("write_inverted", WRITE, "limit_hold_q <= ~data_q[3];"),
    ("write_ignored", WRITE, "limit_hold_q <= limit_hold_q;"),
    ("write_sticky", WRITE, "limit_hold_q <= data_q[3] | limit_hold_q;"),
    ("stop_or", STOP, "assign adapt_stop = limit_hold_q | flag_q[2];"),
    ("stop_without_flag", STOP, "assign adapt_stop = limit_hold_q;"),
    ("stop_without_limit_hold", STOP, "assign adapt_stop = flag_q[2];"),
    ("stop_flag_inverted", STOP, "assign adapt_stop = limit_hold_q & ~flag_q[2];"),
    ("stop_on_event", STOP, "assign adapt_stop = limit_hold_q & limit_event;"),
    ("stop_on_event_too", STOP, "assign adapt_stop = limit_hold_q & (flag_q[2] | limit_event);"),
    ("stop_ends_with_clear", STOP, "assign adapt_stop = limit_hold_q & flag_q[2] & ~clear[2];"),
    ("stop_on_underflow", STOP, "assign adapt_stop = limit_hold_q & flag_q[1];"),
    ("stop_on_any_flag", STOP, "assign adapt_stop = limit_hold_q & (|flag_q);"),
    ("copy_not_stopped", COPY, "adapt[copy] <= adapt_q;"),
    ("copy_or", COPY, "adapt[copy] <= adapt_q | adapt_stop;"),
    ("copy_xor", COPY, "adapt[copy] <= adapt_q ^ adapt_stop;"),
    ("copy_without_adapt", COPY, "adapt[copy] <= ~adapt_stop;"),
] + copy_mutants()


def main():
    parser = argparse.ArgumentParser(description="mutants of the release 2.2 lines of axi_regfile against the "
                                                 "release 2.2 testbench")
    parser.add_argument("--design", type=pathlib.Path, default=ROOT / "designs" / "pol_tracker_1200_eco2.json")
    parser.add_argument("--source", type=pathlib.Path, default=ROOT / SOURCE_PREFIX,
                        help="the release 2.2 copy of rtl/ and tb/")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "eco2_mutants")
    parser.add_argument("--runs", nargs="+", default=None, help="bench runs instead of the design's plusargs")
    parser.add_argument("--only", nargs="+", default=None, help="mutants to apply, by name")
    parser.add_argument("--add", nargs=3, action="append", default=[], metavar=("NAME", "TEXT", "REPLACEMENT"),
                        help="one more mutant")
    parser.add_argument("--list", action="store_true", help="print the mutants and stop")
    parser.add_argument("--jobs", type=int, default=JOBS, help="mutants built and run at once")
    arguments = parser.parse_args()

    mutants = MUTANTS + [tuple(mutant) for mutant in arguments.add]
    if arguments.only:
        unknown = set(arguments.only) - {mutant[0] for mutant in mutants}
        if unknown:
            fail(f"unknown mutants {sorted(unknown)}")
        mutants = [mutant for mutant in mutants if mutant[0] in arguments.only]
    if arguments.list:
        for name, old, new in mutants:
            print(f"{name:28s} {old}  ->  {new}")
        return 0

    cells = kit_cells()
    if not arguments.design.is_file():
        fail(f"{arguments.design} not found")
    source = arguments.source.resolve()
    if not (source / TARGET).is_file():
        fail(f"{source / TARGET} not found")
    text = (source / TARGET).read_text()
    missing = [name for name, old, _ in mutants if text.count(old) != 1]
    if missing:
        fail(f"{TARGET} does not hold the release 2.2 lines of {missing[:3]} exactly once")
    files, top, runs, _ = bench_plan(arguments.design, SOURCE_PREFIX)
    if arguments.runs:
        runs = arguments.runs
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    print(f"{len(mutants)} mutants of {TARGET}, {len(runs)} runs each: {' '.join(runs)}")

    jobs = [("unmutated", TARGET, None, None)] + [(name, TARGET, old, new) for name, old, new in mutants]
    results = run_all(jobs, source, work, files, top, runs, cells, width=28, parallel=arguments.jobs)

    counts = {}
    for name, _, _ in mutants:
        counts[results[name]] = counts.get(results[name], 0) + 1
    print(f"unmutated bench {results['unmutated']}; mutants: "
          + ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items())))
    survivors = [name for name, _, _ in mutants if results[name] != "caught"]
    if survivors:
        print("not caught: " + " ".join(survivors))
    return 0 if results["unmutated"] == "passes" and not survivors else 1


if __name__ == "__main__":
    sys.exit(main())
