#!/bin/bash
# equivalence of a layout netlist with the rtl, by eqcheck; scan is held off and its outputs left out
set -euo pipefail
level=$1
netlist=$2
read -r -a hint_folders <<< "$3"
read -r -a sources <<< "$4"
read -r -a box_libs <<< "${5:-}"

if [ ${#sources[@]} -eq 0 ]; then
  echo "equivalence: $level: no rtl files given"
  exit 1
fi
for input in "$netlist" "${sources[@]}" "${hint_folders[@]}" "${box_libs[@]}"; do
  if [ ! -e "$input" ]; then
    echo "equivalence: $level: missing input $input"
    exit 1
  fi
done

# eqcheck refuses paths through links and inputs in its own folder
netlist_name=$(basename "$netlist" .v)
work=$(realpath -m "${6:-$(dirname "$netlist")/equivalence_$netlist_name}")
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
               SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libs+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group")
  done
done
for lib in "${box_libs[@]}"; do
  libs+=("$(realpath "$lib")")
done
threads=4

# reference, with the tile and register-file views standing in for their text
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
if ! gatesyn ref --top "$level" --threads $threads "${lib_flags[@]}" --remove-port scan_out \
  --findings "$work/findings.txt" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1; then
  tail -20 "$work/ref.log"
  echo "equivalence: $level: no reference written"
  exit 1
fi

# the scan outputs become plain wires of the netlist copy
python3 - "$netlist" "$work/in/net.v" "$level" <<'PYTHON'
import re
import sys
source, target, top = sys.argv[1:]
text = open(source).read()
header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()([^;]*)\);")
declaration = re.compile(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;")
if not header.search(text) or not declaration.search(text):
    sys.exit(f"equivalence: {source} has no module {top} with an output scan_out")
text = header.sub(lambda m: m.group(1) + re.sub(r",?\s*scan_out\b", "", m.group(2)) + ");", text, count=1)
text = declaration.sub(lambda m: "wire" + (m.group(1) or "") + " scan_out;", text, count=1)
open(target, "w").write(text)
PYTHON

hint_paths=()
for index in "${!hint_folders[@]}"; do
  cp -r "${hint_folders[$index]}" "$work/in/hints_$index"
  hint_paths+=("'in/hints_$index'")
done

# with two clocks the control rule needs registers paired one to one, which the top's do not allow, so it
# is off there and glitches and crossings are left to timing
case $level in
  pol_tracker) clocks="'clk', 'axi_clk'"; control_rule=off ;;
  *) clocks="'clk'"; control_rule=on ;;
esac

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
  echo "clock: [$clocks]"
  echo "control_rule: $control_rule"
  echo "constants: {scan_en: 0}"
  echo "hints: [$(IFS=,; echo "${hint_paths[*]}" | sed 's/,/, /g')]"
  echo "threads: $threads"
  echo "budget_wall_s: 600"
  echo "budget_rss_gb: 8"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
status=0
/usr/bin/time -f "wall %e s, peak memory %M KiB" -o time.txt eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -3 run.log
cat time.txt

# only a full pass counts: every compare point decided, none skipped, open or one-sided
if ! python3 - report.json <<'PYTHON'
import json
import sys
report = json.load(open(sys.argv[1]))
problems = []
if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
    problems.append(f"verdict {report.get('verdict')} (exit {report.get('exit_code')}) {report.get('why', '')}")
comparison = report.get("comparison", {})
compared = comparison.get("compare_points_compared")
comparable = comparison.get("compare_points_comparable")
if not compared or compared != comparable:
    problems.append(f"{compared} of {comparable} compare points compared")
for design in report.get("designs", []):
    points = design["compare_points"]
    counts = {key: points[key] for key in ("one_sided", "agreed_open", "open", "broken", "cell_mismatch")}
    counts.update(points["skipped"])
    counts["one-sided inputs"] = design["free_variables"]["one_sided"]
    for key, value in counts.items():
        if value:
            problems.append(f"{design['role']}: {value} points {key}")
counted = report.get("counted", {})
print(f"compare points {compared} of {comparable}: outputs {counted.get('outputs_compared')}, "
      f"box pins {counted.get('box_pins_compared')}, registers {counted.get('stores')}")
for problem in problems:
    print(f"failed: {problem}")
sys.exit(1 if problems else 0)
PYTHON
then
  status=$((status ? status : 1))
fi

if [ "$status" -ne 0 ]; then
  echo "equivalence: $level netlist $netlist_name NOT proved equal to the rtl (eqcheck exit $status)"
  exit 1
fi
echo "equivalence: $level netlist $netlist_name proved equal to the rtl"
