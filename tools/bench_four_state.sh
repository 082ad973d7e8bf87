#!/bin/bash
# the testbench in Poppy: every run in four-state logic, and the reset runs again from random start
# states of the design; prints a line a run and the count
# usage: tools/bench_four_state.sh [output folder, default build/four_state] [design file, default designs/pol_tracker.json] [more runs]
cd "$(dirname "$0")/.." || exit 2
out=${1:-build/four_state}
design=${2:-designs/pol_tracker.json}
more_runs=("${@:3}")
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
passed=0
failed=0

# sources and runs as the design file gives them to the sign-off command
python3 - "$design" "$out" <<'PYTHON' || exit 1
import json
import sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
with open(f"{sys.argv[2]}/sources.f", "w") as listing:
    listing.write("\n".join(bench["files"][:1] + design["files"] + bench["files"][1:]) + "\n")
runs = [plusarg.split("=", 1)[1] for plusarg in bench["plusargs"]]
open(f"{sys.argv[2]}/runs.txt", "w").write(" ".join(runs) + "\n")
open(f"{sys.argv[2]}/top.txt", "w").write(bench["top"] + "\n")
open(f"{sys.argv[2]}/period.txt", "w").write(f"{design['clocks'][0]['period_ns']}\n")
PYTHON
read -r -a runs < "$out/runs.txt"
runs+=("${more_runs[@]}")
top=$(cat "$out/top.txt")
period=$(cat "$out/period.txt")

run() {
  local name=$1
  shift
  # one thread a run, so that callers can run several side by side; the period goes last, as the
  # sign-off command gives it
  if poppy sim --threads 1 --build-threads 1 -f "$out/sources.f" "$cells" --top "$top" "$@" "+period_ns=$period" \
       > "$out/$name.log" 2>&1 \
     && [ "$(grep -v '^- ' "$out/$name.log" | grep -c 'BENCH PASS')" -eq 1 ] \
     && ! grep -q 'BENCH FAIL' "$out/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $(grep -m 1 -E 'ERROR|MISMATCH|error' "$out/$name.log")"
  fi
}

for test in "${runs[@]}"; do
  run "$test" --seed 1 "+test=$test"
done
for seed in 2 3 4; do
  for test in "${runs[@]}"; do
    case $test in
      *reset*) run "${test}_random_$seed" --seed "$seed" --two-state=random:"$seed" --two-state-module pol_tracker "+test=$test" ;;
    esac
  done
done

echo "four-state: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
