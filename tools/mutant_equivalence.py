#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

from grade_mutants import MUTANTS, REGFILE, grade_sources  # noqa: E402
from mutant_bench import fail, mutant_sources  # noqa: E402

TOP = "pol_tracker"
TOP_FILES = ["pol_tracker_config.sv", "round_sat.sv", "clock_gate.sv", "tap_filter.sv", "error_unit.sv",
             "gradient_unit.sv", "lane_tile.sv", "sync_2ff.sv", "reset_control.sv", "regfile_64x192.sv",
             "input_feeder.sv", "delay_line.sv", "reduce_pair.sv", "reduce_quad.sv", "reduce_eight.sv",
             "tap_accumulators.sv", "gradient_reduce.sv", "axi_regfile.sv", "pol_tracker.sv"]
SDC = ROOT / "constraints" / "pol_tracker_1200_func.sdc"
SYNTH_MARGIN = "150"
RESET_CYCLES = 10
VERDICTS = {0: "proved", 1: "not equal", 2: "undecided"}


def platform():
    folder = pathlib.Path(os.environ.get("PLATFORM_DIR") or
                          pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7")
    if not (folder / "lib" / "NLDM").is_dir():
        fail(f"asap7 platform not found at {folder}")
    return folder


def cell_libraries(folder):
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in (f"AO_{vt}_SS_nldm_211120.lib.gz", f"INVBUF_{vt}_SS_nldm_220122.lib.gz",
                      f"OA_{vt}_SS_nldm_211120.lib.gz", f"SIMPLE_{vt}_SS_nldm_211120.lib.gz",
                      f"SEQ_{vt}_SS_nldm_220123.lib"):
            libraries.append(folder / "lib" / "NLDM" / f"asap7sc7p5t_{group}")
    return libraries


def run(command, log, cwd=None, environment=None, threads=None):
    # every tool call is pinned to as many processors as it has threads
    if threads:
        command = ["taskset", "-c", f"0-{threads - 1}"] + command
    with log.open("w") as handle:
        return subprocess.run(command, cwd=cwd, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode


def reference(sources, folder, libraries, threads):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["gatesyn", "ref", "--top", TOP, "--threads", str(threads), "--remove-port", "scan_out",
               "--findings", str(folder / "findings.txt"), "-o", str(folder / "ref.v")]
    for library in libraries:
        command += ["--lib", str(library)]
    command += [str(sources / "rtl" / name) for name in TOP_FILES]
    if run(command, folder / "ref.log", threads=threads) != 0 or not (folder / "ref.v").is_file():
        fail(f"no reference written, see {folder / 'ref.log'}")


def synthesize(sources, folder, platform_folder, box_libraries, box_lefs, threads):
    folder.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, PLATFORM_DIR=str(platform_folder), SYNTH_TOP=TOP, SYNTH_OUT=str(folder),
                       SYNTH_SDC=str(SDC), SYNTH_FILES=" ".join(str(sources / "rtl" / name) for name in TOP_FILES),
                       SYNTH_BLACKBOXES="lane_tile", SYNTH_EXTRA_LIBS=" ".join(map(str, box_libraries)),
                       SYNTH_EXTRA_LEFS=" ".join(map(str, box_lefs)), SYNTH_MARGIN=SYNTH_MARGIN,
                       SYNTH_THREADS=str(threads))
    status = run(["gatesyn", str(ROOT / "tools" / "synth.tcl")], folder / "synth.log", cwd=ROOT,
                 environment=environment, threads=threads)
    return status == 0 and (folder / "synth.v").is_file()


def without_scan_out(source, target):
    text = source.read_text()
    header = re.compile(r"(module\s+" + TOP + r"\s*\()([^;]*)\);")
    declaration = re.compile(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;")
    if not header.search(text) or not declaration.search(text):
        return False
    text = header.sub(lambda m: m.group(1) + re.sub(r",?\s*scan_out\b", "", m.group(2)) + ");", text, count=1)
    text = declaration.sub(lambda m: "wire" + (m.group(1) or "") + " scan_out;", text, count=1)
    target.write_text(text)
    return True


def job(folder, libraries, threads, budget):
    quoted = ", ".join(f"'{library}'" for library in libraries)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: [{quoted}]",
        "mode: reset",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk', 'axi_clk']",
        "reset: {rst_n: 0, axi_rst_n: 0}",
        f"reset_cycles: {RESET_CYCLES}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {threads}",
        f"budget_wall_s: {budget}",
        "budget_rss_gb: 8",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


def check(name, target, old, new, base, work, reference_folder, platform_folder, libraries, box_libraries,
          box_lefs, threads, budget):
    # eqcheck refuses paths through links and inputs in its own folder
    folder = work / name
    shutil.rmtree(folder, ignore_errors=True)
    start = time.monotonic()
    if not mutant_sources(folder / "src", base, target, old, new):
        return "not run", 0.0, "mutant text not found"
    if not synthesize(folder / "src", folder / "synth", platform_folder, box_libraries, box_lefs, threads):
        return "not run", time.monotonic() - start, f"synthesis failed, see {folder / 'synth' / 'synth.log'}"
    inputs = folder / "in"
    inputs.mkdir()
    for suffix in ("ref.v", "ref.v.boxes"):
        shutil.copy(reference_folder / suffix, inputs / suffix)
    if not without_scan_out(folder / "synth" / "synth.v", inputs / "net.v"):
        return "not run", time.monotonic() - start, "netlist has no output scan_out"
    shutil.copytree(folder / "synth" / "stages", inputs / "stages")
    job(folder, libraries + box_libraries, threads, budget)

    checked = time.monotonic()
    status = run(["eqcheck", "--config", "job.yaml"], folder / "run.log", cwd=folder, threads=threads)
    seconds = time.monotonic() - checked
    report_path = folder / "report.json"
    if not report_path.is_file():
        return "not run", seconds, f"eqcheck exit {status} without a report"
    report = json.loads(report_path.read_text())
    verdict = VERDICTS.get(status, "not run")
    if status == 0 and report.get("verdict") != "EQUIVALENT":
        verdict = "not run"
    detail = f"{report.get('verdict')} (exit {status}): {report.get('why') or report.get('claim', '')}"
    differences = report.get("comparison", {}).get("differences", [])
    if differences:
        detail += f"; first difference {json.dumps(differences[0])[:200]}"
    return verdict, seconds, detail


def main():
    equivalent = [mutant[0] for mutant in MUTANTS if mutant[4]]
    parser = argparse.ArgumentParser(description="sequential equivalence from reset of grade mutants")
    parser.add_argument("--only", nargs="+", default=equivalent,
                        help="mutants, by name (default: those marked equivalent)")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "g1200" / "mutant_equivalence")
    parser.add_argument("--source", type=pathlib.Path, default=None)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=240, help="seconds of the checker for each mutant")
    parser.add_argument("--unmutated", action="store_true", help="also check the unmutated netlist")
    arguments = parser.parse_args()

    known = {mutant[0]: mutant for mutant in MUTANTS}
    unknown = sorted(set(arguments.only) - set(known))
    if unknown:
        fail(f"unknown mutants {unknown}")
    folder = platform()
    libraries = cell_libraries(folder)
    box_libraries = [ROOT / "build" / "macros" / "fakeregfile_64x64.lib",
                     ROOT / "views" / "g1200" / "lane_tile_SS.lib"]
    box_lefs = [folder / "lef" / "fakeregfile_64x64.lef", ROOT / "views" / "g1200" / "lane_tile.lef"]
    if not box_libraries[0].is_file():
        subprocess.run(["make", "-s", str(box_libraries[0].relative_to(ROOT))], cwd=ROOT, check=False)
    for path in libraries + box_libraries + box_lefs:
        if not path.is_file():
            fail(f"{path} not found")
    box_libraries = [path.resolve() for path in box_libraries]
    box_lefs = [path.resolve() for path in box_lefs]

    base = grade_sources(arguments.source)
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    reference_folder = work / "reference"
    shutil.rmtree(reference_folder, ignore_errors=True)
    reference(base, reference_folder, libraries + box_libraries, arguments.threads)

    jobs = [("unmutated", REGFILE, None, None)] if arguments.unmutated else []
    jobs += [known[name][:4] for name in arguments.only]
    results = {}
    for name, target, old, new in jobs:
        verdict, seconds, detail = check(name, target, old, new, base, work, reference_folder, folder, libraries,
                                         box_libraries, box_lefs, arguments.threads, arguments.budget)
        results[name] = verdict
        print(f"{name:26s} {verdict:10s} {seconds:6.0f} s  {detail}", flush=True)

    proved = sum(verdict == "proved" for verdict in results.values())
    print(f"{proved} of {len(results)} proved equal to the grade's rtl from reset")
    return 0 if proved == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
