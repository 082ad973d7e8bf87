#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import time

from grade_mutants import MUTANTS, grade_sources
from mutant_bench import ROOT, fail, mutant_sources

BOXES = ("lane_tile", "fakeregfile_64x64")
REGFILE_LIBERTY = ROOT / "build" / "macros" / "fakeregfile_64x64.lib"
FILES = ["pol_tracker_config.sv", "round_sat.sv", "clock_gate.sv", "tap_filter.sv", "error_unit.sv",
         "gradient_unit.sv", "lane_tile.sv", "sync_2ff.sv", "reset_control.sv", "regfile_64x192.sv",
         "input_feeder.sv", "delay_line.sv", "reduce_pair.sv", "reduce_quad.sv", "reduce_eight.sv",
         "tap_accumulators.sv", "gradient_reduce.sv", "axi_regfile.sv", "pol_tracker.sv"]
RESET_EDGES = 8

# the kit's integrated clock gate, as a latch open while the clock is low
CLOCK_GATE = """module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_low;
  always_latch if (!CLK) enable_low = ENA | SE;
  assign GCLK = CLK & enable_low;
endmodule
"""

# both designs run on one pair of clocks, axi_clk at half the core rate with coincident rising edges; both
# pin resets are held for the first core edges, and every output and box pin must agree after that
HARNESS = f"""module proof (
  input logic rst_n,
  input logic axi_rst_n
);
  logic [1:0] phase = 2'd0;
  logic clk;
  logic axi_clk;
  logic differ;
  logic [3:0] core_edges = 4'd0;

  always @($global_clock) phase <= phase + 2'd1;
  assign clk = phase[0];
  assign axi_clk = phase[1] ^ phase[0];

  miter u_miter (
    .in_clk (clk),
    .in_axi_clk (axi_clk),
    .in_rst_n (rst_n),
    .in_axi_rst_n (axi_rst_n),
    .in_scan_en (1'b0),
    .trigger (differ)
  );

  always @(posedge clk) if (core_edges != 4'd15) core_edges <= core_edges + 4'd1;

  always @* begin
    if (core_edges < 4'd{RESET_EDGES}) assume (!rst_n && !axi_rst_n);
    if (core_edges >= 4'd{RESET_EDGES}) assert (!differ);
  end
endmodule
"""


def design_script(name, sources):
    files = " ".join(str(sources / "rtl" / file) for file in FILES)
    boxes = " ".join(f"pol_tracker/t:{box}" for box in BOXES)
    return f"""design -reset
read_liberty -lib {REGFILE_LIBERTY}
read_slang --ignore-assertions --blackboxed-module lane_tile --top pol_tracker {files} clock_gate.sv
hierarchy -top pol_tracker
proc
flatten
opt_clean
expose -evert {boxes}
rename pol_tracker {name}
design -save {name}
"""


def miter(folder, golden, mutant):
    # the boxes' inputs become outputs and their outputs inputs, which the miter shares between both designs;
    # registers of both designs with the same inputs are merged, which gives them one power-up value that the
    # golden design can always take, and the miter shrinks to the logic that differs
    (folder / "clock_gate.sv").write_text(CLOCK_GATE)
    script = design_script("golden", golden) + design_script("mutant", mutant) + """design -reset
design -copy-from golden golden
design -copy-from mutant mutant
miter -equiv -flatten -make_outputs -ignore_gold_x golden mutant miter
hierarchy -top miter
opt -full
write_rtlil miter.il
"""
    (folder / "miter.ys").write_text(script)
    result = subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=folder, capture_output=True,
                            text=True)
    return result.returncode == 0 and (folder / "miter.il").is_file()


def task(folder, name, mode, engine, depth, seconds):
    (folder / f"{name}.sby").write_text(f"""[options]
mode {mode}
depth {depth}
multiclock on
timeout {seconds}

[engines]
{engine}

[script]
read_rtlil miter.il
read_verilog -sv -formal proof.sv
prep -top proof
flatten
setundef -undriven -anyseq

[files]
miter.il
proof.sv
""")
    try:
        result = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=folder, capture_output=True, text=True,
                                timeout=seconds + 120)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", ""
    output = result.stdout + result.stderr
    (folder / f"{name}.log").write_text(output)
    done = re.findall(r"DONE \((\w+), rc=\d+\)", output)
    return (done[-1] if done else "ERROR"), output


def frames(output):
    reached = [int(frame) for frame in re.findall(r"engine_0: (\d+) \+ :", output)]
    passed = re.findall(r"Status returned by engine: PASS", output)
    return reached[-1] if reached and not passed else None


def failing_step(output):
    step = re.search(r"failed assertion .* step (\d+)", output)
    return int(step[1]) if step else None


def prove(name, target, old, new, golden, work, depth, seconds):
    folder = work / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    start = time.monotonic()
    if not mutant_sources(folder / "src", golden, target, old, new):
        return name, "not run", 0.0, "mutant text not found"
    if not miter(folder, golden, folder / "src"):
        return name, "not run", time.monotonic() - start, f"no miter, see {folder / 'miter.log'}"
    (folder / "proof.sv").write_text(HARNESS)

    # a bounded search for a difference and an unbounded proof run side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        bounded = pool.submit(task, folder, "bounded", "bmc", "abc bmc3", depth, seconds)
        unbounded = pool.submit(task, folder, "unbounded", "prove", "abc pdr", depth, seconds)
        bounded_status, bounded_log = bounded.result()
        unbounded_status, unbounded_log = unbounded.result()
    elapsed = time.monotonic() - start

    if "FAIL" in (bounded_status, unbounded_status):
        step = failing_step(bounded_log) if bounded_status == "FAIL" else failing_step(unbounded_log)
        edge = (step + 1) // 2 if step is not None else None
        return name, "not equal", elapsed, f"an output or box pin differs at step {step} (core edge {edge})"
    if unbounded_status == "PASS":
        return name, "proved", elapsed, "proved by property-directed reachability"
    if bounded_status == "PASS":
        reached = depth
    else:
        reached = frames(bounded_log)
    if bounded_status in ("PASS", "TIMEOUT") and unbounded_status in ("TIMEOUT", "UNKNOWN"):
        return name, "undecided", elapsed, (f"no difference in {reached} steps ({(reached or 0) // 2} core edges), "
                                            f"no proof within {seconds} s")
    return name, "not run", elapsed, f"bounded {bounded_status}, unbounded {unbounded_status}"


def main():
    equivalent = [mutant[0] for mutant in MUTANTS if mutant[4]]
    parser = argparse.ArgumentParser(description="sequential proofs from reset of grade mutants against the "
                                                 "grade's rtl with the open formal tools")
    parser.add_argument("--only", nargs="+", default=equivalent,
                        help="mutants, by name (default: those marked equivalent)")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "g1200" / "mutant_proofs")
    parser.add_argument("--source", type=pathlib.Path, default=None)
    parser.add_argument("--depth", type=int, default=60, help="steps of the bounded search, two a core cycle")
    parser.add_argument("--seconds", type=int, default=180, help="time of each of the two runs of a mutant")
    parser.add_argument("--jobs", type=int, default=1, help="mutants at once, two processes each")
    arguments = parser.parse_args()

    known = {mutant[0]: mutant for mutant in MUTANTS}
    unknown = sorted(set(arguments.only) - set(known))
    if unknown:
        fail(f"unknown mutants {unknown}")
    for tool in ("yosys", "sby", "yosys-abc"):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    if not REGFILE_LIBERTY.is_file():
        subprocess.run(["make", "-s", str(REGFILE_LIBERTY.relative_to(ROOT))], cwd=ROOT, check=False)
        if not REGFILE_LIBERTY.is_file():
            fail(f"{REGFILE_LIBERTY} not found")
    golden = grade_sources(arguments.source)
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(prove, *known[name][:4], golden, work, arguments.depth, arguments.seconds)
                   for name in arguments.only]
        for future in concurrent.futures.as_completed(futures):
            name, verdict, seconds, detail = future.result()
            results[name] = verdict
            print(f"{name:26s} {verdict:10s} {seconds:6.0f} s  {detail}", flush=True)

    proved = sum(verdict == "proved" for verdict in results.values())
    print(f"{proved} of {len(results)} proved equal to the grade's rtl from reset")
    return 0 if proved == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
