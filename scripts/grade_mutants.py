#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

from mutant_bench import JOBS, ROOT, bench_plan, fail, kit_cells, mutant_sources, run_all

SOURCE_PREFIX = "build/g1200/src/"
REGFILE = "rtl/axi_regfile.sv"
ACCUMULATORS = "rtl/tap_accumulators.sv"

ADAPT_LOAD = "adapt[copy] <= adapt_q;"
STEP_LOAD = "step[4*copy +: 4] <= step_q;"
LOOP = "for (int copy = 0; copy < COPIES; copy++)"
INDEX = "localparam int COPY = i * COPIES / COUNT;"
STEP_SELECT = "step[4*COPY +: 4]"
GATE = "(adapt[0] | tap_write | ~rst_n)"

FOUR_STATE_BENCH = ROOT / "tools" / "bench_four_state.sh"
FOUR_STATE_SECONDS = 1800
FOUR_STATE_SUMMARY = re.compile(r"four-state: (\d+) passed, (\d+) failed")

# the copies have no reset and load adapt_q and step_q at every core edge, so they can differ only before
# the first edge. The core reset reaches the accumulators at least five edges later, so picking another
# existing copy changes no output.
EQUAL_COPIES = "every copy holds the same value from the first core edge, ahead of the core reset"


def adapt_mutants():
    mutants = []
    for copy in (0, 3, 7):
        for kind, value in (("held", "adapt[copy]"), ("stuck_0", "1'b0"), ("stuck_1", "1'b1")):
            mutants.append((f"adapt_copy_{copy}_{kind}", REGFILE, ADAPT_LOAD,
                            f"adapt[copy] <= (copy == {copy}) ? {value} : adapt_q;", None))
    mutants.append(("adapt_copy_4_from_copy_3", REGFILE, ADAPT_LOAD,
                    "adapt[copy] <= (copy == 4) ? adapt[3] : adapt_q;", None))
    return mutants


def step_load(copy, kind, value):
    return (f"step_copy_{copy}_{kind}", REGFILE, STEP_LOAD,
            f"step[4*copy +: 4] <= (copy == {copy}) ? {value} : step_q;", None)


def step_mutants():
    mutants = []
    for copy in (0, 4, 7):
        mutants.append(step_load(copy, "from_start", "start_q[3:0]"))
        for bit in range(4):
            mutants.append(step_load(copy, f"bit_{bit}_dropped", f"(step_q & 4'b{0xf & ~(1 << bit):04b})"))
            mutants.append(step_load(copy, f"bit_{bit}_inverted", f"(step_q ^ 4'b{1 << bit:04b})"))
        for low in range(3):
            order = [3, 2, 1, 0]
            order[3 - low], order[2 - low] = order[2 - low], order[3 - low]
            swapped = "{" + ", ".join(f"step_q[{bit}]" for bit in order) + "}"
            mutants.append(step_load(copy, f"bits_{low}_{low + 1}_swapped", swapped))
    mutants.append(step_load(4, "from_copy_3", "step[12 +: 4]"))
    return mutants


def index_mutants():
    def index(name, value, reason=None):
        return (name, ACCUMULATORS, INDEX, f"localparam int COPY = {value};", reason)

    # the two-state simulator reads a copy outside 0 to COPIES-1 modulo the width, which makes the first two
    # look like the wrapped ones there. They read a copy that does not exist, which is X in four-state logic,
    # so they are not equivalent.
    return [
        index("copy_index_plus_one", "i * COPIES / COUNT + 1"),
        index("copy_index_minus_one", "i * COPIES / COUNT - 1"),
        index("copy_index_wrapped_up", "(i * COPIES / COUNT + 1) % COPIES", EQUAL_COPIES),
        index("copy_index_wrapped_down", "(i * COPIES / COUNT + COPIES - 1) % COPIES", EQUAL_COPIES),
        index("copy_index_all_first", "0", EQUAL_COPIES),
        index("copy_index_all_last", "COPIES - 1", EQUAL_COPIES),
        index("copy_index_interleaved", "i % COPIES", EQUAL_COPIES),
        ("step_select_stride_1", ACCUMULATORS, STEP_SELECT, "step[COPY +: 4]", None),
        ("step_select_3_bits", ACCUMULATORS, STEP_SELECT, "step[4*COPY +: 3]", None),
    ]


def gate_mutants():
    def gate(name, enable, reason=None):
        return (name, ACCUMULATORS, GATE, f"({enable})", reason)

    return [
        gate("gate_from_copy_4", "adapt[4] | tap_write | ~rst_n", EQUAL_COPIES),
        gate("gate_from_last_copy", "adapt[COPIES-1] | tap_write | ~rst_n", EQUAL_COPIES),
        gate("gate_from_any_copy", "|adapt | tap_write | ~rst_n", EQUAL_COPIES),
        gate("gate_without_adapt", "tap_write | ~rst_n"),
    ]


def loop_mutants():
    def loop(name, header):
        return (name, REGFILE, LOOP, header, None)

    return [
        loop("loop_first_copy_skipped", "for (int copy = 1; copy < COPIES; copy++)"),
        loop("loop_last_copy_skipped", "for (int copy = 0; copy < COPIES - 1; copy++)"),
        loop("loop_half_copies", "for (int copy = 0; copy < COPIES / 2; copy++)"),
        loop("loop_one_copy", "for (int copy = 0; copy < 1; copy++)"),
        loop("loop_even_copies", "for (int copy = 0; copy < COPIES; copy += 2)"),
    ]


# name, file, text of the grade's copy and its replacement (found exactly once), and for a mutant that no
# input sequence can tell apart, the reason
MUTANTS = adapt_mutants() + step_mutants() + index_mutants() + gate_mutants() + loop_mutants()


def grade_sources(source):
    if source is None:
        result = subprocess.run(["make", "-s", "grade-src"], cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"make grade-src failed: {result.stdout}{result.stderr}")
        source = ROOT / SOURCE_PREFIX
    for target in (REGFILE, ACCUMULATORS):
        if not (source / target).is_file():
            fail(f"{source / target} not found")
    return source


def four_state_design(design, folder, runs):
    # the grade's design file with its sources in the mutant's folder
    plan = json.loads(design.read_text())
    for files in (plan["files"], plan["bench"]["files"]):
        files[:] = [str(folder / "src" / name[len(SOURCE_PREFIX):]) for name in files]
    plan["bench"]["plusargs"] = [f"+test={run}" for run in runs]
    path = folder / "design.json"
    path.write_text(json.dumps(plan, indent=2) + "\n")
    return path


def four_state(name, target, old, new, base, work, design, runs):
    folder = work / name / "four_state"
    start = time.monotonic()
    if not mutant_sources(folder / "src", base, target, old, new):
        return name, "does not apply", [], 0.0
    logs = folder / "runs"
    command = [str(FOUR_STATE_BENCH), str(logs), str(four_state_design(design, folder, runs))]
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=FOUR_STATE_SECONDS)
    except subprocess.TimeoutExpired:
        # the bench's watchdog ends every run, so a bench still going is stuck; its whole group is ended
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return name, "timed out", [], time.monotonic() - start
    seconds = time.monotonic() - start
    (folder / "bench.log").write_text(output)
    shutil.rmtree(folder / "src", ignore_errors=True)

    lines = output.splitlines()
    passed = [line.split()[1] for line in lines if line.startswith("PASS ")]
    failed = [line.split()[1].rstrip(":") for line in lines if line.startswith("FAIL ")]
    summary = FOUR_STATE_SUMMARY.fullmatch(lines[-1]) if lines else None
    if not summary or (int(summary[1]), int(summary[2])) != (len(passed), len(failed)) or not passed + failed:
        return name, "not run", [], seconds
    if not failed:
        return name, "passes" if process.returncode == 0 else "not run", [], seconds

    # a failure counts only where the bench gave its own verdict, so a simulator that breaks catches nothing
    judged = [run for run in failed if (logs / f"{run}.log").is_file()
              and "BENCH FAIL" in (logs / f"{run}.log").read_text()]
    if process.returncode == 0 or judged != failed:
        return name, "not run", failed, seconds
    return name, "fails", failed, seconds


def main():
    parser = argparse.ArgumentParser(description="mutants of the 1200 MHz grade's copies of adapt and step "
                                                 "against the grade's testbench")
    parser.add_argument("--design", type=pathlib.Path, default=ROOT / "designs" / "pol_tracker_1200.json")
    parser.add_argument("--source", type=pathlib.Path, default=None,
                        help="a patched copy of rtl/ and tb/, instead of the grade's own under build/g1200/src")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "g1200" / "mutants")
    parser.add_argument("--runs", nargs="+", default=None, help="bench runs instead of the design's plusargs")
    parser.add_argument("--only", nargs="+", default=None, help="mutants to apply, by name")
    parser.add_argument("--add", nargs=4, action="append", default=[],
                        metavar=("NAME", "FILE", "TEXT", "REPLACEMENT"), help="one more mutant")
    parser.add_argument("--list", action="store_true", help="print the mutants and stop")
    parser.add_argument("--jobs", type=int, default=JOBS, help="mutants built and run at once")
    arguments = parser.parse_args()

    mutants = MUTANTS + [(*mutant, None) for mutant in arguments.add]
    names = [mutant[0] for mutant in mutants]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        fail(f"mutant names used twice: {repeated}")
    if arguments.only:
        unknown = set(arguments.only) - set(names)
        if unknown:
            fail(f"unknown mutants {sorted(unknown)}")
        mutants = [mutant for mutant in mutants if mutant[0] in arguments.only]
    if arguments.list:
        for name, target, old, new, reason in mutants:
            marker = "  (equivalent)" if reason else ""
            print(f"{name:30s} {pathlib.Path(target).name:20s} {' '.join(old.split())}  ->  "
                  f"{' '.join(new.split())}{marker}")
        return 0

    cells = kit_cells()
    if not arguments.design.is_file():
        fail(f"{arguments.design} not found")
    files, top, runs, period = bench_plan(arguments.design, SOURCE_PREFIX)
    if arguments.runs:
        runs = arguments.runs
    base = grade_sources(arguments.source)

    # every text is checked before any build, so a stale or misspelt mutant stops the whole run
    texts = {target: (base / target).read_text() for target in (REGFILE, ACCUMULATORS)}
    for name, target, old, _, _ in mutants:
        if target not in texts:
            fail(f"mutant {name} names {target}, not {REGFILE} or {ACCUMULATORS}")
        found = texts[target].count(old)
        if found != 1:
            fail(f"mutant {name}: text found {found} times in {target}: {' '.join(old.split())}")

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    print(f"{len(mutants)} mutants of {REGFILE} and {ACCUMULATORS}, {len(runs)} runs each at {period} ns: "
          f"{' '.join(runs)}")

    # the sign-off command runs the bench with the first clock's period added last, so these runs do too
    jobs = [("unmutated", REGFILE, None, None)] + [mutant[:4] for mutant in mutants]
    results = run_all(jobs, base, work, files, top, runs, cells, (f"+period_ns={period}",), width=30,
                      parallel=arguments.jobs)

    # survivors run again in four-state logic, where a select outside the copies reads X; a failure there
    # counts only while the unmutated bench passes in four-state logic too
    survivors = [mutant for mutant in mutants if results[mutant[0]] == "survived"]
    four_state_results = {}
    caught_four_state = []
    if survivors:
        print(f"{len(survivors)} survivors again in four-state logic, with the unmutated bench")
        jobs = [("unmutated", REGFILE, None, None)] + [mutant[:4] for mutant in survivors]
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = [pool.submit(four_state, *job, base, work, arguments.design, runs) for job in jobs]
            for future in concurrent.futures.as_completed(futures):
                name, verdict, failing, seconds = future.result()
                four_state_results[name] = verdict
                print(f"{name:30s} four-state {verdict:10s} {seconds:6.1f} s  {', '.join(failing)}", flush=True)
        for name, *_ in survivors:
            verdict = four_state_results[name]
            if four_state_results["unmutated"] != "passes":
                results[name] = "four-state unchecked"
            elif verdict == "fails":
                results[name] = "caught"
                caught_four_state.append(name)
            elif verdict != "passes":
                results[name] = f"four-state {verdict}"

    verdicts = {}
    for name, _, _, _, reason in mutants:
        verdict = results[name]
        if reason:
            verdict = "equivalent" if verdict == "survived" else f"{verdict}, marked equivalent"
        verdicts[name] = verdict
    counts = {}
    for verdict in verdicts.values():
        counts[verdict] = counts.get(verdict, 0) + 1
    four_state_base = four_state_results.get("unmutated", "not needed")
    print(f"unmutated bench {results['unmutated']}, in four-state logic {four_state_base}; mutants: "
          + ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items())))
    if caught_four_state:
        print("caught in four-state logic only: " + " ".join(sorted(caught_four_state)))
    for name, _, _, _, reason in mutants:
        if verdicts[name] == "equivalent":
            print(f"equivalent: {name} ({reason})")
    unexpected = [name for name in verdicts if verdicts[name] not in ("caught", "equivalent")]
    if unexpected:
        print("not as expected: " + " ".join(f"{name} ({verdicts[name]})" for name in unexpected))
    bases = results["unmutated"] == "passes" and four_state_base in ("passes", "not needed")
    return 0 if bases and not unexpected else 1


if __name__ == "__main__":
    sys.exit(main())
