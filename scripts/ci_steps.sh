#!/bin/bash
# the continuous-integration steps, from the function checks to both levels through placement
cd "$(dirname "$0")/.." || exit 2
step_logs=build/ci
mkdir -p $step_logs
source scripts/steps.sh

# function: bench, coverage and mutants
step function_pol_tracker signoff run signoff/pol_tracker.toml --only lock,design,bench,coverage,mutants \
  -j 8 --out build/signoff/ci_function_pol_tracker
step bench_four_state make bench-four-state
step function_lane_tile signoff run signoff/lane_tile.toml --only lock,design,bench -j 8 \
  --out build/signoff/ci_function_lane_tile

# release 1.1: the patched sources and bench
step eco1_sources make eco-src
step function_eco1 signoff run signoff/pol_tracker_eco1.toml --only lock,design,bench -j 8 \
  --out build/signoff/ci_function_eco1
step eco1_bench_four_state make eco-bench-four-state

# lane tile through global placement, its equivalence with the rtl and its constraints
step tile_placement make tile
step tile_routed make tile-final
step model_and_checks python3 -m pytest -q model tests
step signoff_plan scripts/signoff_steps.sh --list
step tile_scan_shift tools/scan_shift.sh lane_tile build
step tile_equivalence make tile-equivalence
step tile_early signoff run signoff/lane_tile.toml --early build/lane_tile/5_place.def -j 8 \
  --out build/signoff/ci_early_lane_tile
step tile_floorplan python3 scripts/check_floorplan.py --level lane_tile build/lane_tile/5_place.def \
  --signal-layers "$(make -s print-TILE_SIGNAL_LAYERS)" --limits signoff/lane_tile.limits.toml
step tile_vt_share python3 scripts/vt_share.py build/lane_tile/5_place.def

# top through global placement on the tile's views, and its constraints
step top_placement make top
step top_early signoff run signoff/pol_tracker.toml --early build/pol_tracker/5_place.def -j 8 \
  --out build/signoff/ci_early_pol_tracker
step top_floorplan python3 scripts/check_floorplan.py --level pol_tracker build/pol_tracker/5_place.def \
  --lef build/lane_tile/lane_tile.lef "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef" \
  --signal-layers "$(make -s print-TOP_SIGNAL_LAYERS)" --limits signoff/pol_tracker.limits.toml
step top_vt_share python3 scripts/vt_share.py build/pol_tracker/5_place.def

# release 2.0, the 1200 MHz grade: its sources and bench, and both levels through placement
step g1200_sources make grade-src
step function_g1200 signoff run signoff/pol_tracker_1200.toml --only lock,design,bench -j 8 \
  --out build/signoff/ci_function_g1200
step function_g1200_tile signoff run signoff/lane_tile_1200.toml --only lock,design,bench -j 8 \
  --out build/signoff/ci_function_g1200_tile
step g1200_bench_four_state make grade-bench-four-state
step g1200_tile_placement make grade-tile
step g1200_tile_routed make grade-tile-final grade-tile-views
step g1200_tile_early signoff run signoff/lane_tile_1200.toml --early build/g1200/lane_tile/5_place.def -j 8 \
  --out build/signoff/ci_early_lane_tile_1200
step g1200_tile_floorplan python3 scripts/check_floorplan.py --level lane_tile build/g1200/lane_tile/5_place.def \
  --signal-layers "$(make -s print-TILE_SIGNAL_LAYERS)" --limits signoff/lane_tile_1200.limits.toml
step g1200_top_placement make grade-top
step g1200_top_early signoff run signoff/pol_tracker_1200.toml --early build/g1200/pol_tracker/5_place.def -j 8 \
  --out build/signoff/ci_early_pol_tracker_1200
step g1200_top_floorplan python3 scripts/check_floorplan.py --level pol_tracker build/g1200/pol_tracker/5_place.def \
  --lef build/g1200/lane_tile/lane_tile.lef "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef" \
  --signal-layers "$(make -s print-TOP_SIGNAL_LAYERS)" --limits signoff/pol_tracker_1200.limits.toml
step g1200_vt_share python3 scripts/vt_share.py build/g1200/pol_tracker/5_place.def

# release 2.1, the grade with spare cells: both levels through placement, with the spare check
step spare_design signoff run signoff/pol_tracker_1200_spare.toml --only lock,design -j 2 --out build/signoff/ci_design_spare
step spare_tile_design signoff run signoff/lane_tile_1200_spare.toml --only lock,design -j 2 \
  --out build/signoff/ci_design_spare_tile
step spare_tile_placement make spare-tile
step spare_tile_routed make spare-tile-final spare-tile-views
step spare_tile_early signoff run signoff/lane_tile_1200_spare.toml --early build/g1200_spare/lane_tile/5_place.def \
  -j 8 --out build/signoff/ci_early_lane_tile_1200_spare
step spare_tile_floorplan python3 scripts/check_floorplan.py --level lane_tile build/g1200_spare/lane_tile/5_place.def \
  --signal-layers "$(make -s print-TILE_SIGNAL_LAYERS)" --limits signoff/lane_tile_1200_spare.limits.toml
step spare_top_placement make spare-top
step spare_top_early signoff run signoff/pol_tracker_1200_spare.toml --early build/g1200_spare/pol_tracker/5_place.def \
  -j 8 --out build/signoff/ci_early_pol_tracker_1200_spare
step spare_top_floorplan python3 scripts/check_floorplan.py --level pol_tracker build/g1200_spare/pol_tracker/5_place.def \
  --lef build/g1200_spare/lane_tile/lane_tile.lef "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef" \
  --signal-layers "$(make -s print-TOP_SIGNAL_LAYERS)" --limits signoff/pol_tracker_1200_spare.limits.toml
step spare_check make spare-spare-check
step spare_vt_share python3 scripts/vt_share.py build/g1200_spare/pol_tracker/5_place.def

# release 2.2, the limit hold: its patched sources, the bench on the patched rtl, in four-state logic too
step eco2_sources make eco2-src
step function_eco2 signoff run signoff/pol_tracker_1200_eco2.toml --only lock,design,bench -j 8 \
  --out build/signoff/ci_function_eco2
step eco2_bench_four_state make eco2-bench-four-state

# release 2.3, the low-power base: its patched sources and bench, in four-state logic too, and both levels
# through placement with their early sign-off, floorplan, Vt share, equivalence and spare checks
step lp_sources make lp-src
step function_lp signoff run signoff/pol_tracker_1200_lp.toml --only lock,design,bench -j 8 \
  --out build/signoff/ci_function_lp
step function_lp_tile signoff run signoff/lane_tile_1200_lp.toml --only lock,design -j 2 \
  --out build/signoff/ci_design_lp_tile
step lp_bench_four_state make lp-bench-four-state
step lp_tile_placement make lp-tile
step lp_tile_early signoff run signoff/lane_tile_1200_lp.toml --early build/g1200_lp/lane_tile/5_place.def \
  -j 8 --out build/signoff/ci_early_lane_tile_1200_lp
step lp_tile_floorplan python3 scripts/check_floorplan.py --level lane_tile build/g1200_lp/lane_tile/5_place.def \
  --signal-layers "$(make -s print-TILE_SIGNAL_LAYERS)" --limits signoff/lane_tile_1200_lp.limits.toml
step lp_tile_vt_share python3 scripts/vt_share.py build/g1200_lp/lane_tile/5_place.def
step lp_tile_equivalence make lp-tile-equivalence
step lp_tile_routed make lp-tile-final lp-tile-views
step lp_tile_floorplan_routed python3 scripts/check_floorplan.py --level lane_tile build/g1200_lp/lane_tile/final.def \
  --signal-layers "$(make -s print-TILE_SIGNAL_LAYERS)" --limits signoff/lane_tile_1200_lp.limits.toml --final
step lp_top_placement make lp-top
step lp_top_early signoff run signoff/pol_tracker_1200_lp.toml --early build/g1200_lp/pol_tracker/5_place.def \
  -j 8 --out build/signoff/ci_early_pol_tracker_1200_lp
step lp_top_floorplan python3 scripts/check_floorplan.py --level pol_tracker build/g1200_lp/pol_tracker/5_place.def \
  --lef build/g1200_lp/lane_tile/lane_tile.lef "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef" \
  --signal-layers "$(make -s print-TOP_SIGNAL_LAYERS)" --limits signoff/pol_tracker_1200_lp.limits.toml
step lp_top_equivalence make lp-top-equivalence
step lp_spare_check make lp-spare-check
step lp_top_vt_share python3 scripts/vt_share.py build/g1200_lp/pol_tracker/5_place.def

summary ci
