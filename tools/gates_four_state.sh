#!/bin/bash
# the testbench on the routed netlists of both levels in Poppy, four-state and without delays: every
# output, out_valid and the AXI responses among them, is compared from the first reset on, so an unknown
# control output after reset fails the run
# usage: tools/gates_four_state.sh [build folder, default build] [runs, default core_reset workload reset_min]
# GATES_TOP (a routed top folder, default build/pol_tracker) and GATES_BENCH (default tb/pol_tracker_tb.sv)
# select another layout and its testbench
set -u
cd "$(dirname "$0")/.." || exit 2
build=${1:-build}
shift || true
runs=("${@:-core_reset}")
[ "$#" -eq 0 ] && runs=(core_reset workload reset_min)
top=${GATES_TOP:-$build/pol_tracker}
bench=${GATES_BENCH:-tb/pol_tracker_tb.sv}
out=$top/gates_four_state
mkdir -p "$out"

kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
cells=()
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
  cells+=("$kit/asap7sc7p5t_$group.v")
done
netlists=("$top/final.v" "$build/lane_tile/final.v" tb/fakeregfile_64x64.sv)
for file in "$bench" "${netlists[@]}" "${cells[@]}"; do
  if [ ! -f "$file" ]; then
    echo "gates four-state: FAILED, $file is missing"
    exit 1
  fi
done
python3 -c "import sys; sys.path.insert(0, 'scripts'); import scan_shift; \
open(sys.argv[1], 'w').write(scan_shift.flavour_models(sys.argv[2]))" "$out/flavours.v" "$kit" || exit 1

passed=0
failed=0
for run in "${runs[@]}"; do
  poppy sim -nospecify --threads 1 --seed 1 --top pol_tracker_tb "$bench" "${netlists[@]}" \
    "${cells[@]}" "$out/flavours.v" "+test=$run" > "$out/$run.log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$out/$run.log" && ! grep -q 'BENCH FAIL' "$out/$run.log"; then
    passed=$((passed + 1))
    echo "PASS $run ($(grep -m 1 '^compared' "$out/$run.log"))"
  else
    failed=$((failed + 1))
    echo "FAIL $run: $(grep -m 2 -E 'MISMATCH|ERROR|error' "$out/$run.log" | tr '\n' ' ')"
  fi
done
echo "gates four-state: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
