import concurrent.futures
import json
import os
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
JOBS = 8
RUN_SECONDS = 60
BUILD_SECONDS = 900


def fail(message):
    print(f"{pathlib.Path(sys.argv[0]).stem}: {message}", file=sys.stderr)
    sys.exit(1)


def kit_cells():
    cells = pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell" \
        / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
    if not cells.is_file():
        fail(f"kit cell models not found at {cells}")
    return cells


def bench_plan(design_path, source_prefix):
    design = json.loads(design_path.read_text())
    files = design["files"] + design["bench"]["files"]
    outside = [name for name in files if not name.startswith(source_prefix)]
    if outside:
        fail(f"{design_path} names files outside {source_prefix}: {outside[:3]}")
    runs = [argument.split("=", 1)[1] for argument in design["bench"]["plusargs"] if argument.startswith("+test=")]
    if len(runs) != len(design["bench"]["plusargs"]):
        fail(f"{design_path} has plusargs other than +test=NAME")
    return [name[len(source_prefix):] for name in files], design["bench"]["top"], runs, design["clocks"][0]["period_ns"]


def build(folder, files, top, cells):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--build-jobs", "1", "--verilate-jobs", "1",
               "--top-module", top, "-Mdir", str(folder / "obj"), "-o", "../bench"]
    command += [str(folder / "src" / name) for name in files] + [str(cells)]
    with (folder / "build.log").open("w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            return False
    return result.returncode == 0 and (folder / "bench").is_file()


def run(folder, test, plusargs):
    # the bench reads its case files from tests/cases under the project root
    log = folder / f"{test}.log"
    try:
        result = subprocess.run([str(folder / "bench"), f"+test={test}", *plusargs], cwd=ROOT, capture_output=True,
                                text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        log.write_text("hung\n")
        return "hangs"
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    passed = (result.returncode == 0 and lines and lines[-1] == "BENCH PASS"
              and "BENCH FAIL" not in result.stdout and "%Error" not in result.stdout + result.stderr)
    return "passes" if passed else "fails"


def mutant_sources(folder, base, target, old, new):
    # rtl/ and tb/ of base in folder, with old replaced by new in target unless old is None
    shutil.rmtree(folder, ignore_errors=True)
    for part in ("rtl", "tb"):
        shutil.copytree(base / part, folder / part)
    if old is None:
        return True
    path = folder / target
    text = path.read_text()
    if text.count(old) != 1:
        return False
    path.write_text(text.replace(old, new))
    return True


def evaluate(name, target, old, new, base, work, files, top, runs, cells, plusargs):
    folder = work / name
    shutil.rmtree(folder, ignore_errors=True)
    if not mutant_sources(folder / "src", base, target, old, new):
        return name, "does not apply", [], 0.0

    start = time.monotonic()
    if not build(folder, files, top, cells):
        return name, "build failed", [], time.monotonic() - start
    outcomes = [(test, run(folder, test, plusargs)) for test in runs]
    seconds = time.monotonic() - start

    # only the logs are kept
    shutil.rmtree(folder / "obj", ignore_errors=True)
    shutil.rmtree(folder / "src", ignore_errors=True)
    (folder / "bench").unlink(missing_ok=True)
    failing = [f"{test} {outcome}" for test, outcome in outcomes if outcome != "passes"]
    if old is None:
        return name, "passes" if not failing else "fails", failing, seconds
    return name, "caught" if failing else "survived", failing, seconds


def run_all(jobs, base, work, files, top, runs, cells, plusargs=(), width=24, parallel=JOBS):
    # jobs are (name, target, old, new), with old None for the unmutated bench
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=parallel) as pool:
        futures = [pool.submit(evaluate, name, target, old, new, base, work, files, top, runs, cells, plusargs)
                   for name, target, old, new in jobs]
        for future in concurrent.futures.as_completed(futures):
            name, verdict, failing, seconds = future.result()
            results[name] = verdict
            detail = ", ".join(failing) if verdict in ("caught", "fails") else ""
            print(f"{name:{width}s} {verdict:14s} {seconds:6.1f} s  {detail}", flush=True)
    return results
