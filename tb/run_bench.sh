#!/usr/bin/env bash
# usage: tb/run_bench.sh [build folder, default build/bench]
set -u

cd "$(dirname "$0")/.."
build=${1:-build/bench}
mkdir -p "$build"

# the clock gate wrapper instantiates a kit cell, whose model is read from the kit
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

if ! verilator --binary --timing -Wno-fatal --build-jobs 4 \
    --top-module pol_tracker_tb -Mdir "$build/obj" -o ../pol_tracker_tb \
    -f tb/pol_tracker_tb.f "$cells" >"$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

passed=0
failed=0
for test in workload shaped saturation gaps_s1 gaps_s63 settings core_reset axi_reset reset_min reset_write reset_read regs; do
  log=$build/$test.log
  start=$(date +%s%N)
  "$build/pol_tracker_tb" +test=$test >"$log" 2>&1
  status=$?
  milliseconds=$((($(date +%s%N) - start) / 1000000))

  # lines starting with "- " are the simulator's own closing report
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    printf '%-11s PASS %6d ms  %s\n' "$test" "$milliseconds" "$(grep '^FIGURE ' "$log" | cut -d' ' -f2- | paste -sd' ')"
  else
    failed=$((failed + 1))
    printf '%-11s FAIL %6d ms  %s\n' "$test" "$milliseconds" "$(grep -m 1 -E '^(ERROR|MISMATCH)' "$log")"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
