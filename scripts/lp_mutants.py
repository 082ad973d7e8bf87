#!/usr/bin/env python3
import argparse
import pathlib
import sys
import tomllib

from mutant_bench import ROOT, bench_plan, fail, kit_cells, run_all

SOURCE_PREFIX = "build/g1200_lp/src/"
JOBS = 4

IDENTITY = "32'h5054_0400 + 32'(TAPS)"
TAP_CHANGE = ".enable      ((tap_in[8*t +: 8] != tap_q[t]) | ~rst_n),"
ROUND_UP = "assign round_up = adapt[COPY] & (shift != 4'd0) & sum_value[shift - 4'd1]"
TIE = "| decrement[0]);"
CARRY = "+ 19'(!round_up);"
WINDOW_CHECK = "($past(word_valid, 6) && $past(core_rst_n, 6) && core_rst_n)"


def release_bits():
    # each bit of the release field, bits 15:8 of ID
    return [(f"id_bit_{bit}", IDENTITY, f"32'h5054_{0x0400 ^ (1 << bit):04X} + 32'(TAPS)") for bit in range(8, 16)]


# mutant groups, one for each change of release 2.3 to the 2.2 sources: the file and its mutants, each a name,
# a text found exactly once in the release 2.3 file and its replacement
GROUPS = {
    "identity": ("rtl/axi_regfile.sv", release_bits() + [
        ("id_of_release_2_2", IDENTITY, "32'h5054_0300 + 32'(TAPS)"),
        ("id_of_release_1_1", IDENTITY, "32'h5054_0200 + 32'(TAPS)"),
        ("id_without_taps", IDENTITY, "32'h5054_0400"),
        ("id_taps_less_one", IDENTITY, "32'h5054_0400 + 32'(TAPS - 1)"),
        ("id_taps_plus_one", IDENTITY, "32'h5054_0400 + 32'(TAPS + 1)"),
        ("id_taps_in_release", IDENTITY, "32'h5054_0400 + (32'(TAPS) << 8)"),
        ("id_release_in_low_byte", IDENTITY, "32'h5054_0004 + (32'(TAPS) << 8)"),
        ("id_bit_16", IDENTITY, "32'h5055_0400 + 32'(TAPS)"),
    ]),
    "tap_gate": ("rtl/tap_filter.sv", [
        ("tap_gate_never", TAP_CHANGE, ".enable      (1'b0),"),
        ("tap_gate_on_equal", TAP_CHANGE, ".enable      ((tap_in[8*t +: 8] == tap_q[t]) | ~rst_n),"),
        ("tap_gate_high_nibble_only", TAP_CHANGE, ".enable      ((tap_in[8*t+4 +: 4] != tap_q[t][7:4]) | ~rst_n),"),
        ("tap_gate_from_next_tap", TAP_CHANGE,
         ".enable      ((tap_in[8*t +: 8] != tap_q[(t+1) % TAP_COUNT]) | ~rst_n),"),
        ("tap_register_on_falling_edge", "always_ff @(posedge tap_clk) begin", "always_ff @(negedge tap_clk) begin"),
    ]),
    "step_rounding": ("rtl/tap_accumulators.sv", [
        ("step_floored", ROUND_UP, "assign round_up = 1'b0 & (shift != 4'd0) & sum_value[shift - 4'd1]"),
        ("step_round_without_adapt", ROUND_UP, "assign round_up = (shift != 4'd0) & sum_value[shift - 4'd1]"),
        ("step_round_guard_too_low", ROUND_UP,
         "assign round_up = adapt[COPY] & (shift > 4'd1) & sum_value[shift - 4'd2]"),
        ("step_ties_up", TIE, "| 1'b1);"),
        ("step_ties_down", TIE, "| 1'b0);"),
        ("step_ties_to_odd", TIE, "| !decrement[0]);"),
        ("step_sticky_with_guard", "(|(below & ~(15'h7fff << (shift - 4'd1))))", "(|below)"),
        ("step_carry_inverted", CARRY, "+ 19'(round_up);"),
        ("step_round_added", "assign difference = 19'(accumulator) + ~19'(decrement)",
         "assign difference = 19'(accumulator) - ~19'(decrement)"),
    ]),
    "window_check": ("rtl/pol_tracker.sv", [
        ("window_check_across_reset", WINDOW_CHECK, "$past(word_valid, 6)"),
    ]),
}


def main():
    parser = argparse.ArgumentParser(description="mutants of the release 2.3 changes against the release 2.3 "
                                                 "testbench")
    parser.add_argument("--design", type=pathlib.Path, default=ROOT / "designs" / "pol_tracker_1200_lp.json")
    parser.add_argument("--config", type=pathlib.Path, default=ROOT / "signoff" / "pol_tracker_1200_lp.toml",
                        help="sign-off configuration whose extra bench runs of the same bench are run too")
    parser.add_argument("--source", type=pathlib.Path, default=ROOT / SOURCE_PREFIX,
                        help="the release 2.3 copy of rtl/ and tb/")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "lp_mutants")
    parser.add_argument("--runs", nargs="+", default=None, help="bench runs instead of the design's plusargs")
    parser.add_argument("--groups", nargs="+", choices=sorted(GROUPS), default=sorted(GROUPS))
    parser.add_argument("--only", nargs="+", default=None, help="mutants to apply, by name")
    parser.add_argument("--add", nargs=4, action="append", default=[],
                        metavar=("NAME", "FILE", "TEXT", "REPLACEMENT"), help="one more mutant")
    parser.add_argument("--list", action="store_true", help="print the mutants and stop")
    parser.add_argument("--jobs", type=int, default=JOBS, help="mutants built and run at once")
    arguments = parser.parse_args()

    mutants = []
    for group in arguments.groups:
        target, group_mutants = GROUPS[group]
        mutants += [(name, target, old, new) for name, old, new in group_mutants]
    mutants += [tuple(mutant) for mutant in arguments.add]
    names = [mutant[0] for mutant in mutants]
    if len(set(names)) != len(names):
        fail("mutant names are not unique")
    if arguments.only:
        unknown = set(arguments.only) - set(names)
        if unknown:
            fail(f"unknown mutants {sorted(unknown)}")
        mutants = [mutant for mutant in mutants if mutant[0] in arguments.only]
    if not mutants:
        fail("no mutants")
    if arguments.list:
        for name, target, old, new in mutants:
            print(f"{name:24s} {target}  {old}  ->  {new}")
        return 0

    cells = kit_cells()
    if not arguments.design.is_file():
        fail(f"{arguments.design} not found")
    source = arguments.source.resolve()
    missing = []
    for name, target, old, _ in mutants:
        path = source / target
        if not path.is_file():
            fail(f"{path} not found")
        if path.read_text().count(old) != 1:
            missing.append(name)
    if missing:
        fail(f"the release 2.3 lines of {missing[:3]} are not found exactly once")
    files, top, runs, _ = bench_plan(arguments.design, SOURCE_PREFIX)
    if not arguments.config.is_file():
        fail(f"{arguments.config} not found")
    for extra in tomllib.loads(arguments.config.read_text()).get("extra_bench", []):
        if extra["top"] != top or not all(plusarg.startswith("+test=") for plusarg in extra["plusargs"]):
            fail(f"{arguments.config}: an extra bench other than {top} with +test=NAME runs")
        runs += [plusarg.split("=", 1)[1] for plusarg in extra["plusargs"]]
    if arguments.runs:
        runs = arguments.runs
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    targets = sorted({target for _, target, _, _ in mutants})
    print(f"{len(mutants)} mutants of {' '.join(targets)}, {len(runs)} runs each: {' '.join(runs)}")

    jobs = [("unmutated", targets[0], None, None)] + mutants
    results = run_all(jobs, source, work, files, top, runs, cells, width=24, parallel=arguments.jobs)

    counts = {}
    for name, _, _, _ in mutants:
        counts[results[name]] = counts.get(results[name], 0) + 1
    print(f"unmutated bench {results['unmutated']}; mutants: "
          + ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items())))
    survivors = [name for name, _, _, _ in mutants if results[name] != "caught"]
    if survivors:
        print("not caught: " + " ".join(survivors))
    return 0 if results["unmutated"] == "passes" and not survivors else 1


if __name__ == "__main__":
    sys.exit(main())
