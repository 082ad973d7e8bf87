#!/bin/bash
# scan shift through every chain of a routed level, in poppy with the kit's cell models
# usage: tools/scan_shift.sh lane_tile|pol_tracker [build folder, default build] [layout folder, default build/LEVEL]
#   [change list of a metal-only change, whose spares are on the chains]
set -u
cd "$(dirname "$0")/.." || exit 2
level=${1:-}
build=${2:-build}
layout=${3:-$build/$level}
used=${4:-}
case $level in
  lane_tile) chains=4 ;;
  pol_tracker) chains=20 ;;
  *) echo "usage: tools/scan_shift.sh lane_tile|pol_tracker [build folder]"; exit 2 ;;
esac

out=$layout/scan_shift
def=$layout/final.def
netlists=("$layout/final.v")
tile=()
if [ "$level" = pol_tracker ]; then
  tile=(--tile-def "$build/lane_tile/final.def")
  netlists+=("$build/lane_tile/final.v" tb/fakeregfile_64x64.sv)
fi
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
cells=()
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
  cells+=("$kit/asap7sc7p5t_$group.v")
done
for file in "$def" "${tile[@]:1}" "${netlists[@]}" "${cells[@]}"; do
  if [ ! -f "$file" ]; then
    echo "scan shift: $level FAILED, $file is missing"
    exit 1
  fi
done

mkdir -p "$out"
start=$(date +%s)
if ! python3 scripts/scan_shift.py --level "$level" "$def" "${tile[@]}" ${used:+--used "$used"} \
    --testbench "$out/scan_shift_tb.sv" --cells "$out/flavours.v" > "$out/chains.log" 2>&1; then
  cat "$out/chains.log"
  echo "scan shift: $level FAILED, no testbench was written"
  exit 1
fi
grep '^finding' "$out/chains.log"

# functional models only, no path delays or timing checks
poppy sim -nospecify --threads 1 --seed 1 --top scan_shift_tb \
  "$out/scan_shift_tb.sv" "${netlists[@]}" "${cells[@]}" "$out/flavours.v" > "$out/sim.log" 2>&1
status=$?
seconds=$(($(date +%s) - start))

grep -E '^(PASS|FAIL) chain' "$out/sim.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$summary" != "$chains passed, 0 failed" ]; then
  grep -m 3 -i -E '^(error|fatal)|: error' "$out/sim.log"
  echo "scan shift: $level FAILED in $seconds s (simulator exit $status), see $out/sim.log"
  echo "${summary:-no summary from the testbench}"
  exit 1
fi
echo "scan shift: $level in $seconds s, see $out/sim.log"
echo "$summary"
