#!/bin/bash
# equivalence of a layout netlist with the rtl, by eqcheck; scan is held off and its outputs left out
set -euo pipefail
level=$1
netlist=$2
stages=$3
read -r -a sources <<< "$4"

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$(dirname "$netlist")")/equivalence
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
               SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libs+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group")
  done
done
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done

gatesyn ref --top "$level" "${lib_flags[@]}" --remove-port scan_out \
  --findings "$work/findings.txt" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1

# the scan outputs become plain wires of the netlist copy
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"(module\s+\w+\s*\()([^;]*)\);", lambda m: m.group(1) + re.sub(r",?\s*scan_out\b", "", m.group(2)) + ");", text, count=1)
text = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", lambda m: "wire" + (m.group(1) or "") + " scan_out;", text)
open(sys.argv[2], "w").write(text)
PYTHON

cp -r "$stages" "$work/in/stages"
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: $level layout netlist NOT proved equal to the rtl (eqcheck exit $status)"
  exit 1
fi
echo "equivalence: $level layout netlist proved equal to the rtl"
