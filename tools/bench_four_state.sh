#!/bin/bash
# the testbench in Poppy: every run in four-state logic, and the reset runs again from random start
# states of the design; prints a line a run and the count
cd "$(dirname "$0")/.." || exit 2
out=${1:-build/four_state}
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
passed=0
failed=0

run() {
  local name=$1
  shift
  if poppy sim -f tb/pol_tracker_tb.f "$cells" --top pol_tracker_tb "$@" > "$out/$name.log" 2>&1 \
     && [ "$(grep -v '^- ' "$out/$name.log" | grep -c 'BENCH PASS')" -eq 1 ] \
     && ! grep -q 'BENCH FAIL' "$out/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $(grep -m 1 -E 'ERROR|MISMATCH|error' "$out/$name.log")"
  fi
}

for test in workload shaped saturation gaps_s1 gaps_s63 settings core_reset axi_reset reset_min reset_write reset_read regs; do
  run "$test" --seed 1 "+test=$test"
done
for seed in 2 3 4; do
  for test in core_reset axi_reset reset_min reset_write reset_read; do
    run "${test}_random_$seed" --seed "$seed" --two-state=random:"$seed" --two-state-module pol_tracker "+test=$test"
  done
done

echo "four-state: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
