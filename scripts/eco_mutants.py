#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import subprocess
import sys

from mutant_bench import JOBS, ROOT, bench_plan, fail, kit_cells, run_all

TARGET = "rtl/axi_regfile.sv"
SOURCE_PREFIX = "build/eco1/src/"

HIGH_RAIL = 0x1FFFF
LOW_RAIL = 0x20000


def rail_mutants():
    mutants = []
    for rail, value in (("high", HIGH_RAIL), ("low", LOW_RAIL)):
        for bit in range(18):
            mutants.append((f"{rail}_rail_bit_{bit}", f"== 18'h{value:05x}", f"== 18'h{value ^ (1 << bit):05x}"))
    return mutants


# the read-back loop has the same header, so the event loop is found with the line before it
LOOP = "limit_event = 1'b0;\n    for (int i = 0; i < COUNT; i++)"

# name, text of the patched axi_regfile and its replacement, each text found exactly once
MUTANTS = rail_mutants() + [
    ("rails_and", "18'h1ffff || accumulator_q", "18'h1ffff && accumulator_q"),
    ("event_xor", "limit_event = 1'b1;", "limit_event = ~limit_event;"),
    ("event_start_set", "limit_event = 1'b0;", "limit_event = 1'b1;"),
    ("event_first_skipped", LOOP, LOOP.replace("int i = 0;", "int i = 1;")),
    ("event_last_skipped", LOOP, LOOP.replace("i < COUNT;", "i < COUNT - 1;")),
    ("event_even_only", LOOP, LOOP.replace("i++", "i += 2")),
    ("high_rail_neighbour", "accumulator_q[18*i +: 18] == 18'h1ffff", "accumulator_q[18*i + 18 +: 18] == 18'h1ffff"),
    ("low_rail_neighbour", "accumulator_q[18*i +: 18] == 18'h20000", "accumulator_q[18*i + 18 +: 18] == 18'h20000"),
    ("set_removed", "{limit_event, underflow, overflow} |", "{1'b0, underflow, overflow} |"),
    ("set_always", "{limit_event, underflow, overflow} |", "{1'b1, underflow, overflow} |"),
    ("clear_wins", "{limit_event, underflow, overflow} |", "{limit_event & ~clear[2], underflow, overflow} |"),
    ("hold_removed", "(flag_q & ~clear)", "({1'b0, flag_q[1:0]} & ~clear)"),
    ("clear_ignored", "(flag_q & ~clear)", "(flag_q & ~{1'b0, clear[1:0]})"),
    ("clear_from_bit_1", "assign clear = data_q[2:0] &", "assign clear = {data_q[1], data_q[1:0]} &"),
    ("clear_from_bit_3", "assign clear = data_q[2:0] &", "assign clear = {data_q[3], data_q[1:0]} &"),
    ("clear_bit_dropped", "assign clear = data_q[2:0] &", "assign clear = {1'b0, data_q[1:0]} &"),
    ("clear_without_phase", "{3{clear_command & phase}}", "{clear_command, {2{clear_command & phase}}}"),
    ("read_bit_dropped", "read_value[2:0] = flag_q;", "read_value[1:0] = flag_q[1:0];"),
    ("read_bit_from_underflow", "read_value[2:0] = flag_q;", "read_value[2:0] = {flag_q[1], flag_q[1:0]};"),
    ("id_bit_9", "32'h5054_0200", "32'h5054_0000"),
    ("id_bit_8", "32'h5054_0200", "32'h5054_0300"),
    ("reset_value_set", "flag_q <= 3'b000;", "flag_q <= 3'b100;"),
    ("reset_keeps_flag", "flag_q <= 3'b000;", "flag_q <= {flag_q[2], 2'b00};"),
]


def patched_sources(work, source, patch):
    if source is not None:
        if not (source / TARGET).is_file():
            fail(f"{source / TARGET} not found")
        return source
    if not patch.is_file():
        fail(f"{patch} not found")
    base = work / "patched"
    shutil.rmtree(base, ignore_errors=True)
    base.mkdir(parents=True)
    for folder in ("rtl", "tb", "model"):
        shutil.copytree(ROOT / folder, base / folder)
    with patch.open() as handle:
        result = subprocess.run(["patch", "-p1", "--quiet"], cwd=base, stdin=handle, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{patch} does not apply: {result.stdout}{result.stderr}")
    return base


def main():
    parser = argparse.ArgumentParser(description="mutants of the release 1.1 lines of axi_regfile against the "
                                                 "patched testbench")
    parser.add_argument("--design", type=pathlib.Path, default=ROOT / "designs" / "pol_tracker_eco1.json")
    parser.add_argument("--patch", type=pathlib.Path, default=ROOT / "eco" / "tap_limit.patch")
    parser.add_argument("--source", type=pathlib.Path, default=None,
                        help="an already patched copy of rtl/ and tb/, instead of applying the patch")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "eco_mutants")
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
            print(f"{name:24s} {' '.join(old.split())}  ->  {' '.join(new.split())}")
        return 0

    cells = kit_cells()
    if not arguments.design.is_file():
        fail(f"{arguments.design} not found")
    files, top, runs, _ = bench_plan(arguments.design, SOURCE_PREFIX)
    if arguments.runs:
        runs = arguments.runs
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    base = patched_sources(work, arguments.source, arguments.patch)
    print(f"{len(mutants)} mutants of {TARGET}, {len(runs)} runs each: {' '.join(runs)}")

    jobs = [("unmutated", TARGET, None, None)] + [(name, TARGET, old, new) for name, old, new in mutants]
    results = run_all(jobs, base, work, files, top, runs, cells, parallel=arguments.jobs)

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
