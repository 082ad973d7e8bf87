#!/bin/bash
# streams a routed DEF to GDS with the kit's cell layouts and the blocks' own GDS, by KLayout
# usage: flow/gds.sh TOP DEF OUT_GDS "MACRO_LEFS" "BLOCK_GDS"
set -euo pipefail
top=$1
def=$(realpath "$2")
out=$(realpath -m "$3")
read -r -a macro_lefs <<< "${4:-}"
read -r -a block_gds <<< "${5:-}"
platform=$PLATFORM_DIR
work=$(dirname "$out")/gds_$top
mkdir -p "$work"

lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for flavour in R L SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef")
done
for lef in "${macro_lefs[@]}"; do
  lefs+=("$(realpath "$lef")")
done
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$work/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$(dirname "$def")"

gds=()
for flavour in R L SL; do
  gds+=("$platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds")
done
for file in "${block_gds[@]}"; do
  gds+=("$(realpath "$file")")
done

# the register-file macros have no layout of their own
GDS_ALLOW_EMPTY='fakeregfile_64x64' klayout -zz -rd design_name="$top" -rd in_def="$def" \
  -rd in_files="${gds[*]}" -rd seal_file="" -rd out_file="$out" -rd tech_file="$work/klayout.lyt" \
  -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py" > "$work/merge.log" 2>&1 || { tail -20 "$work/merge.log"; exit 1; }
grep -E "ERROR|\[WARNING\]" "$work/merge.log" | head -20 || true
echo "gds: wrote $out"
