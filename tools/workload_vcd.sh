#!/bin/bash
# the workload run of a design file in the simulator, dumped to a VCD for the layout's power pricing
# usage: tools/workload_vcd.sh OUTPUT.vcd DESIGN.json
cd "$(dirname "$0")/.." || exit 2
out=$1
design=$2
[ -n "$out" ] && [ -f "$design" ] || { echo "usage: tools/workload_vcd.sh OUTPUT.vcd DESIGN.json"; exit 2; }
work=$(dirname "$out")/workload
mkdir -p "$work"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# sources and the workload run as the design file gives them to the sign-off command
python3 - "$design" "$work" <<'PYTHON' || exit 1
import json
import sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
with open(f"{sys.argv[2]}/sources.f", "w") as listing:
    listing.write("\n".join(bench["files"][:1] + design["files"] + bench["files"][1:]) + "\n")
runs = [plusarg for plusarg in bench["plusargs"] if "workload" in plusarg]
if len(runs) != 1:
    sys.exit(f"{sys.argv[1]}: {len(runs)} workload runs, one expected")
open(f"{sys.argv[2]}/run.txt", "w").write(runs[0] + "\n")
open(f"{sys.argv[2]}/top.txt", "w").write(bench["top"] + "\n")
open(f"{sys.argv[2]}/period.txt", "w").write(f"{design['clocks'][0]['period_ns']}\n")
PYTHON
run=$(cat "$work/run.txt")
top=$(cat "$work/top.txt")
period=$(cat "$work/period.txt")
rm -f "$out"
if ! poppy sim --threads 2 --build-threads 4 -f "$work/sources.f" "$cells" --top "$top" $run "+period_ns=$period" \
     -vcd "$out.new" > "$work/sim.log" 2>&1 || ! grep -q 'BENCH PASS' "$work/sim.log"; then
  tail -20 "$work/sim.log"
  exit 1
fi
mv "$out.new" "$out"
