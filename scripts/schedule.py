#!/usr/bin/env python3
"""Runs a plan of steps against one thread budget of the machine."""
import argparse
import os
import shlex
import subprocess
import sys
import time


class PlanError(Exception):
    pass


# a plan line is 'name | threads | after | command', after being earlier steps or -. A step starts once
# the steps that it comes after have ended, whatever their result, and its threads fit the budget. Of the
# steps that are ready the first listed goes first, so a plan lists its longest chains first.
def read_plan(lines, known_steps=None):
    steps = []
    names = set(known_steps or ())
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|", 3)]
        if len(fields) != 4 or not all(fields):
            raise PlanError(f"line {number}: expected 'name | threads | after | command': {line}")
        name, threads, after, command = fields
        if not name.replace("_", "").isalnum():
            raise PlanError(f"line {number}: step name '{name}' is not a word")
        if name in names:
            raise PlanError(f"line {number}: step '{name}' is listed twice")
        if not threads.isdigit() or int(threads) < 1:
            raise PlanError(f"line {number}: threads '{threads}' is not a positive count")
        before = [] if after == "-" else [item.strip() for item in after.split(",")]
        for item in before:
            if item not in names:
                raise PlanError(f"line {number}: step '{name}' comes after '{item}', which is not listed above it")
        names.add(name)
        steps.append({"name": name, "threads": int(threads), "after": before, "command": command})
    if not steps:
        raise PlanError("the plan has no step")
    return steps


def run(steps, budget, logs, poll=2.0, out=sys.stdout):
    os.makedirs(logs, exist_ok=True)
    waiting = list(steps)
    running = {}
    ended = {}
    used = 0
    started_at = time.monotonic()

    def stamp():
        return f"{(time.monotonic() - started_at) / 60:6.1f} min"

    while waiting or running:
        for step in list(waiting):
            if any(item not in ended for item in step["after"]):
                continue
            need = min(step["threads"], budget)
            # a ready step that does not fit holds back every step listed after it, so that small steps
            # cannot keep a sign-off run from ever finding its threads
            if used + need > budget:
                break
            log = open(os.path.join(logs, step["name"] + ".log"), "w")
            process = subprocess.Popen(["bash", "-c", step["command"]], stdout=log, stderr=subprocess.STDOUT,
                                       env=dict(os.environ, STEP_THREADS=str(step["threads"])))
            running[process.pid] = (step, process, log, time.monotonic(), need)
            used += need
            waiting.remove(step)
            print(f"{stamp()}  start {step['name']} ({step['threads']} threads, {used} of {budget} in use)",
                  file=out, flush=True)
        if not running:
            blocked = ", ".join(step["name"] for step in waiting)
            raise PlanError(f"nothing can start: {blocked}")
        time.sleep(poll)
        for pid, (step, process, log, began, need) in list(running.items()):
            if process.poll() is None:
                continue
            log.close()
            used -= need
            del running[pid]
            seconds = time.monotonic() - began
            ended[step["name"]] = (process.returncode == 0, seconds)
            verdict = "PASS" if process.returncode == 0 else "FAIL"
            print(f"{stamp()}  {verdict} {step['name']} ({seconds:.0f} s)", file=out, flush=True)
            if process.returncode != 0:
                with open(os.path.join(logs, step["name"] + ".log"), errors="replace") as text:
                    for line in text.readlines()[-25:]:
                        print("    " + line.rstrip(), file=out)
    return ended, time.monotonic() - started_at


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("plan", help="plan file, or - for standard input")
    parser.add_argument("--threads", type=int, default=os.cpu_count(), help="thread budget (default: all cores)")
    parser.add_argument("--logs", required=True, help="folder for the steps' logs")
    parser.add_argument("--name", default="steps", help="name on the summary line")
    parser.add_argument("--list", action="store_true", help="print the steps in the order of the plan, run none")
    arguments = parser.parse_args()

    try:
        text = sys.stdin.read() if arguments.plan == "-" else open(arguments.plan).read()
        steps = read_plan(text.splitlines())
        if arguments.list:
            for step in steps:
                print(f"{step['name']} | {step['threads']} | {','.join(step['after']) or '-'} | {step['command']}")
            return 0
        print(f"{len(steps)} steps, {arguments.threads} threads", flush=True)
        ended, seconds = run(steps, arguments.threads, arguments.logs)
    except (OSError, PlanError) as error:
        print(f"schedule: {error}")
        print(f"{arguments.name}: 0 passed, 1 failed")
        return 1

    failed = [name for name, (good, _) in ended.items() if not good]
    missing = [step["name"] for step in steps if step["name"] not in ended]
    print(f"duration: {seconds / 60:.1f} min")
    if failed or missing:
        print("failed: " + " ".join(failed + missing))
    print(f"{arguments.name}: {len(ended) - len(failed)} passed, {len(failed) + len(missing)} failed")
    return 1 if failed or missing else 0


if __name__ == "__main__":
    sys.exit(main())
