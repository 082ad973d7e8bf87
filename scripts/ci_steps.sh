#!/bin/bash
# the continuous-integration steps, from the benches of every release to the levels of 1.0, 2.0, 2.1 and
# 2.3 through placement with their checks, scheduled against one thread budget of the machine
cd "$(dirname "$0")/.." || exit 2
mkdir -p build/ci

# the layouts keep the Makefile's pinned thread count but use about two threads on average, so a build
# counts two. An early sign-off run takes four threads, since eight gained it little
cores=$(nproc)
early() {
  echo "signoff run signoff/$1.toml --early $2 -j 4 --out build/signoff/ci_early_$1"
}
floorplan() {
  echo "python3 scripts/check_floorplan.py --level $1 $2 --signal-layers \"\$(make -s print-$3)\" --limits signoff/$4.limits.toml ${*:5}"
}
regfile_lef='$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef'

python3 scripts/schedule.py - --threads "$cores" --logs build/ci --name ci "$@" <<PLAN
# the longest step first: the 1.0 bench with coverage and mutants
function_pol_tracker | 8 | - | signoff run signoff/pol_tracker.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function_pol_tracker

# patched sources, each made once ahead of the builds that share them
lp_sources | 1 | - | make lp-src
g1200_sources | 1 | - | make grade-src
eco1_sources | 1 | - | make eco-src
eco2_sources | 1 | - | make eco2-src

# tiles through placement, and routed for the views of their tops
lp_tile_placement | 2 | lp_sources | make lp-tile
tile_placement | 2 | - | make tile
g1200_tile_placement | 2 | g1200_sources | make grade-tile
spare_tile_placement | 2 | g1200_sources | make spare-tile
lp_tile_routed | 2 | lp_tile_placement | make lp-tile-final lp-tile-views
tile_routed | 2 | tile_placement | make tile-final
g1200_tile_routed | 2 | g1200_tile_placement | make grade-tile-final grade-tile-views
spare_tile_routed | 2 | spare_tile_placement | make spare-tile-final spare-tile-views

# tops through placement
lp_top_placement | 2 | lp_tile_routed | make lp-top
top_placement | 2 | tile_routed | make top
g1200_top_placement | 2 | g1200_tile_routed | make grade-top
spare_top_placement | 2 | spare_tile_routed | make spare-top

# the quick checks come ahead of the sign-off runs, since a ready step that does not fit holds back
# every step listed after it

# the model, the check scripts' own tests, which shift the routed 1.0 tile's chains, and the sign-off plan
model_and_checks | 1 | tile_routed | python3 -m pytest -q model tests
signoff_plan | 1 | - | scripts/signoff_steps.sh --list

# release 1.0
tile_scan_shift | 1 | tile_routed | tools/scan_shift.sh lane_tile build
tile_floorplan | 1 | tile_placement | $(floorplan lane_tile build/lane_tile/5_place.def TILE_SIGNAL_LAYERS lane_tile)
tile_vt_share | 1 | tile_placement | python3 scripts/vt_share.py build/lane_tile/5_place.def
top_floorplan | 1 | top_placement | $(floorplan pol_tracker build/pol_tracker/5_place.def TOP_SIGNAL_LAYERS pol_tracker --lef build/lane_tile/lane_tile.lef "$regfile_lef")
top_vt_share | 1 | top_placement | python3 scripts/vt_share.py build/pol_tracker/5_place.def

# release 2.0, the 1200 MHz grade
g1200_tile_floorplan | 1 | g1200_tile_placement | $(floorplan lane_tile build/g1200/lane_tile/5_place.def TILE_SIGNAL_LAYERS lane_tile_1200)
g1200_top_floorplan | 1 | g1200_top_placement | $(floorplan pol_tracker build/g1200/pol_tracker/5_place.def TOP_SIGNAL_LAYERS pol_tracker_1200 --lef build/g1200/lane_tile/lane_tile.lef "$regfile_lef")
g1200_vt_share | 1 | g1200_top_placement | python3 scripts/vt_share.py build/g1200/pol_tracker/5_place.def

# release 2.1, the grade with spare cells
spare_tile_floorplan | 1 | spare_tile_placement | $(floorplan lane_tile build/g1200_spare/lane_tile/5_place.def TILE_SIGNAL_LAYERS lane_tile_1200_spare)
spare_top_floorplan | 1 | spare_top_placement | $(floorplan pol_tracker build/g1200_spare/pol_tracker/5_place.def TOP_SIGNAL_LAYERS pol_tracker_1200_spare --lef build/g1200_spare/lane_tile/lane_tile.lef "$regfile_lef")
spare_check | 1 | spare_top_placement | make spare-spare-check
spare_vt_share | 1 | spare_top_placement | python3 scripts/vt_share.py build/g1200_spare/pol_tracker/5_place.def

# release 2.3, the low-power base; the routed tile is held to the final utilization as well
lp_tile_floorplan | 1 | lp_tile_placement | $(floorplan lane_tile build/g1200_lp/lane_tile/5_place.def TILE_SIGNAL_LAYERS lane_tile_1200_lp)
lp_tile_vt_share | 1 | lp_tile_placement | python3 scripts/vt_share.py build/g1200_lp/lane_tile/5_place.def
lp_tile_floorplan_routed | 1 | lp_tile_routed | $(floorplan lane_tile build/g1200_lp/lane_tile/final.def TILE_SIGNAL_LAYERS lane_tile_1200_lp --final)
lp_top_floorplan | 1 | lp_top_placement | $(floorplan pol_tracker build/g1200_lp/pol_tracker/5_place.def TOP_SIGNAL_LAYERS pol_tracker_1200_lp --lef build/g1200_lp/lane_tile/lane_tile.lef "$regfile_lef")
lp_spare_check | 1 | lp_top_placement | make lp-spare-check
lp_top_vt_share | 1 | lp_top_placement | python3 scripts/vt_share.py build/g1200_lp/pol_tracker/5_place.def

# early sign-off of every placed level
lp_top_early | 4 | lp_top_placement | $(early pol_tracker_1200_lp build/g1200_lp/pol_tracker/5_place.def)
top_early | 4 | top_placement | $(early pol_tracker build/pol_tracker/5_place.def)
g1200_top_early | 4 | g1200_top_placement | $(early pol_tracker_1200 build/g1200/pol_tracker/5_place.def)
spare_top_early | 4 | spare_top_placement | $(early pol_tracker_1200_spare build/g1200_spare/pol_tracker/5_place.def)
lp_tile_early | 4 | lp_tile_placement | $(early lane_tile_1200_lp build/g1200_lp/lane_tile/5_place.def)
tile_early | 4 | tile_placement | $(early lane_tile build/lane_tile/5_place.def)
g1200_tile_early | 4 | g1200_tile_placement | $(early lane_tile_1200 build/g1200/lane_tile/5_place.def)
spare_tile_early | 4 | spare_tile_placement | $(early lane_tile_1200_spare build/g1200_spare/lane_tile/5_place.def)

# placed netlists against the rtl
lp_top_equivalence | 4 | lp_top_placement | make lp-top-equivalence
lp_tile_equivalence | 4 | lp_tile_placement | make lp-tile-equivalence
tile_equivalence | 4 | tile_placement | make tile-equivalence

# benches of every release on its own sources, in four-state logic too
function_lane_tile | 4 | - | signoff run signoff/lane_tile.toml --only lock,design,bench -j 4 --out build/signoff/ci_function_lane_tile
bench_four_state | 1 | - | make bench-four-state
function_eco1 | 4 | eco1_sources | signoff run signoff/pol_tracker_eco1.toml --only lock,design,bench -j 4 --out build/signoff/ci_function_eco1
eco1_bench_four_state | 1 | eco1_sources | make eco-bench-four-state
function_g1200 | 4 | g1200_sources | signoff run signoff/pol_tracker_1200.toml --only lock,design,bench -j 4 --out build/signoff/ci_function_g1200
function_g1200_tile | 4 | g1200_sources | signoff run signoff/lane_tile_1200.toml --only lock,design,bench -j 4 --out build/signoff/ci_function_g1200_tile
g1200_bench_four_state | 1 | g1200_sources | make grade-bench-four-state
spare_design | 2 | g1200_sources | signoff run signoff/pol_tracker_1200_spare.toml --only lock,design -j 2 --out build/signoff/ci_design_spare
spare_tile_design | 2 | g1200_sources | signoff run signoff/lane_tile_1200_spare.toml --only lock,design -j 2 --out build/signoff/ci_design_spare_tile
function_eco2 | 4 | eco2_sources | signoff run signoff/pol_tracker_1200_eco2.toml --only lock,design,bench -j 4 --out build/signoff/ci_function_eco2
eco2_bench_four_state | 1 | g1200_sources,eco2_sources | make eco2-bench-four-state
function_lp | 4 | lp_sources | signoff run signoff/pol_tracker_1200_lp.toml --only lock,design,bench -j 4 --out build/signoff/ci_function_lp
function_lp_tile | 2 | lp_sources | signoff run signoff/lane_tile_1200_lp.toml --only lock,design -j 2 --out build/signoff/ci_design_lp_tile
lp_bench_four_state | 1 | lp_sources | make lp-bench-four-state
lp_model_tests | 1 | lp_sources | python3 -m pytest -q build/g1200_lp/src/model
PLAN
