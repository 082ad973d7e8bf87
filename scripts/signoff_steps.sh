#!/bin/bash
# sign-off of both levels from a clean build: each level to GDS, the sign-off command on each, and the
# project's own checks of the targets that the command does not measure; every step runs, and the last
# line counts them
cd "$(dirname "$0")/.." || exit 2
step_logs=build/signoff_steps
mkdir -p $step_logs
source scripts/steps.sh

# both levels to GDS
step build_lane_tile make tile-final tile-views
step build_pol_tracker make top-final

# hand-off views, ahead of the sign-off runs, which compare them with the committed ones
step views make views

# the sign-off command, tile first, since the top's levels check reads the tile's run
step signoff_lane_tile signoff run signoff/lane_tile.toml -j 8 --record --out build/signoff/lane_tile
step signoff_pol_tracker signoff run signoff/pol_tracker.toml -j 12 --record --out build/signoff/pol_tracker

# targets that the command does not measure
step slices python3 scripts/check_slices.py build/lane_tile/final.def build/lane_tile/slice_sites.csv
step tile_floorplan python3 scripts/check_floorplan.py --level lane_tile build/lane_tile/final.def \
  --signal-layers "$(make -s print-TILE_SIGNAL_LAYERS)" --limits signoff/lane_tile.limits.toml --final
step top_floorplan python3 scripts/check_floorplan.py --level pol_tracker build/pol_tracker/final.def \
  --lef build/lane_tile/lane_tile.lef "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef" \
  --signal-layers "$(make -s print-TOP_SIGNAL_LAYERS)" --limits signoff/pol_tracker.limits.toml
step tile_vt_share python3 scripts/vt_share.py build/lane_tile/final.def
step top_vt_share python3 scripts/vt_share.py build/pol_tracker/final.def
step ir_total python3 scripts/ir_total.py build/signoff/lane_tile/report.json build/signoff/pol_tracker/report.json
step flat_timing make flat-timing
step views_lef make views-check-lef
step views_liberty make views-check-liberty
step scan_shift_lane_tile tools/scan_shift.sh lane_tile build
step scan_shift_pol_tracker tools/scan_shift.sh pol_tracker build
step gates_four_state tools/gates_four_state.sh build

summary signoff
