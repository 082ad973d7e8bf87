#!/bin/bash
# sign-off of both levels, of the release 1.1 ECO, of the 1200 MHz grade without and with spare cells,
# of the release 2.2 change and of the release 2.3 base, from a clean build: each level
# to GDS, the ECO on the routed top, the sign-off command on each, and the project's own checks of the
# targets that the command does not measure; every step runs, and the last line counts them
cd "$(dirname "$0")/.." || exit 2
step_logs=build/signoff_steps
mkdir -p $step_logs
source scripts/steps.sh

# four lanes share the machine, and each sign-off run takes a quarter of its cores. The layout stages
# keep the Makefile's pinned thread count, since the released databases must rebuild byte for byte
lanes=4
threads=$(( $(nproc) / lanes ))
threads=$(( threads < 2 ? 2 : threads ))
echo "lanes: $lanes, $threads sign-off threads each"

# the patched sources of the grades, once, ahead of the lanes that share them
step sources make grade-src eco2-src lp-src

# three lanes side by side: 1.0 and 1.1, 2.0, and 2.1 with 2.2; each lane's steps run in order
lane_10() {
  # both levels to GDS
  step build_lane_tile make tile-final tile-views
  step build_pol_tracker make top-final

  # routed netlists against the rtl
  step equivalence_lane_tile make equivalence-tile-final
  step equivalence_pol_tracker make equivalence-top-final

  # hand-off views, ahead of the sign-off runs, which compare them with the committed ones
  step views make views

  # release 1.1 on the routed 1.0 top, its equivalence with the patched rtl and its views
  step build_eco1 make eco-final
  step equivalence_eco1 make equivalence-eco1
  step views_eco1 make eco-views

  # the sign-off command, tile first, since the top's levels check reads the tile's run
  step signoff_lane_tile signoff run signoff/lane_tile.toml -j $threads --record --out build/signoff/lane_tile
  step signoff_pol_tracker signoff run signoff/pol_tracker.toml -j $threads --record --out build/signoff/pol_tracker
  step signoff_pol_tracker_eco1 signoff run signoff/pol_tracker_eco1.toml -j $threads --record --out build/signoff/pol_tracker_eco1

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

  # release 1.1: the patched bench in four-state logic and on the ECO's netlist, mutants of the new logic,
  # the longer scan chain, the ECO's own floorplan figures and its views
  step eco1_bench_four_state make eco-bench-four-state
  step eco1_gates_four_state env GATES_TOP=build/eco1 GATES_BENCH=build/eco1/src/tb/pol_tracker_tb.sv \
    tools/gates_four_state.sh build core_reset workload limit_reset_min limit_regs limit_saturation
  step eco1_mutants python3 scripts/eco_mutants.py
  step eco1_scan_shift tools/scan_shift.sh pol_tracker build build/eco1
  step eco1_floorplan python3 scripts/check_floorplan.py --level pol_tracker build/eco1/final.def \
    --lef build/lane_tile/lane_tile.lef "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef" \
    --signal-layers "$(make -s print-TOP_SIGNAL_LAYERS)" --limits signoff/pol_tracker.limits.toml
  step eco1_vt_share python3 scripts/vt_share.py build/eco1/final.def
  step eco1_ir_total python3 scripts/ir_total.py build/signoff/lane_tile/report.json build/signoff/pol_tracker_eco1/report.json
  step eco1_flat_timing make eco-flat-timing
  step eco1_views make eco-views-check
}

lane_20() {
  # release 2.0, the 1200 MHz grade: both levels anew, their equivalence with the grade's rtl, views, the
  # sign-off command on each, the same checks as for 1.0 and mutants of the copies of adapt and step
  step build_g1200 make grade-tile-final grade-tile-views grade-top-final
  step equivalence_g1200_lane_tile make grade-equivalence-tile-final
  step equivalence_g1200_pol_tracker make grade-equivalence-top-final
  step views_g1200 make grade-views
  step signoff_lane_tile_1200 signoff run signoff/lane_tile_1200.toml -j $threads --record --out build/signoff/lane_tile_1200
  step signoff_pol_tracker_1200 signoff run signoff/pol_tracker_1200.toml -j $threads --record --out build/signoff/pol_tracker_1200
  step g1200_bench_four_state make grade-bench-four-state
  step g1200_gates_four_state env GATES_BENCH=build/g1200/src/tb/pol_tracker_tb.sv \
    tools/gates_four_state.sh build/g1200 core_reset workload limit_reset_min limit_regs limit_saturation
  step g1200_slices python3 scripts/check_slices.py build/g1200/lane_tile/final.def build/g1200/lane_tile/slice_sites.csv
  step g1200_tile_floorplan python3 scripts/check_floorplan.py --level lane_tile build/g1200/lane_tile/final.def \
    --signal-layers "$(make -s print-TILE_SIGNAL_LAYERS)" --limits signoff/lane_tile_1200.limits.toml --final
  step g1200_top_floorplan python3 scripts/check_floorplan.py --level pol_tracker build/g1200/pol_tracker/final.def \
    --lef build/g1200/lane_tile/lane_tile.lef "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef" \
    --signal-layers "$(make -s print-TOP_SIGNAL_LAYERS)" --limits signoff/pol_tracker_1200.limits.toml
  step g1200_tile_vt_share python3 scripts/vt_share.py build/g1200/lane_tile/final.def
  step g1200_top_vt_share python3 scripts/vt_share.py build/g1200/pol_tracker/final.def
  step g1200_ir_total python3 scripts/ir_total.py build/signoff/lane_tile_1200/report.json \
    build/signoff/pol_tracker_1200/report.json
  step g1200_flat_timing make grade-flat-timing
  step g1200_views make grade-views-check
  step g1200_scan_shift_lane_tile tools/scan_shift.sh lane_tile build/g1200
  step g1200_scan_shift_pol_tracker tools/scan_shift.sh pol_tracker build/g1200
  step g1200_mutants python3 scripts/grade_mutants.py
}

lane_21() {
  # release 2.1, the grade with spare cells: both levels anew, the spare check and map, and the checks of 2.0
  step build_g1200_spare make spare-tile-final spare-tile-views spare-top-final
  step equivalence_g1200_spare_lane_tile make spare-equivalence-tile-final
  step equivalence_g1200_spare_pol_tracker make spare-equivalence-top-final
  step views_g1200_spare make spare-views
  step signoff_lane_tile_1200_spare signoff run signoff/lane_tile_1200_spare.toml -j $threads --record \
    --out build/signoff/lane_tile_1200_spare
  step signoff_pol_tracker_1200_spare signoff run signoff/pol_tracker_1200_spare.toml -j $threads --record \
    --out build/signoff/pol_tracker_1200_spare
  step g1200_spare_spares make spare-spare-check spare-spare-check-final
  step g1200_spare_gates_four_state env GATES_BENCH=build/g1200/src/tb/pol_tracker_tb.sv \
    tools/gates_four_state.sh build/g1200_spare core_reset workload limit_reset_min limit_regs limit_saturation
  step g1200_spare_slices python3 scripts/check_slices.py build/g1200_spare/lane_tile/final.def \
    build/g1200_spare/lane_tile/slice_sites.csv
  step g1200_spare_tile_floorplan python3 scripts/check_floorplan.py --level lane_tile \
    build/g1200_spare/lane_tile/final.def --signal-layers "$(make -s print-TILE_SIGNAL_LAYERS)" \
    --limits signoff/lane_tile_1200_spare.limits.toml --final
  step g1200_spare_top_floorplan python3 scripts/check_floorplan.py --level pol_tracker \
    build/g1200_spare/pol_tracker/final.def --lef build/g1200_spare/lane_tile/lane_tile.lef \
    "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef" --signal-layers "$(make -s print-TOP_SIGNAL_LAYERS)" \
    --limits signoff/pol_tracker_1200_spare.limits.toml
  step g1200_spare_tile_vt_share python3 scripts/vt_share.py build/g1200_spare/lane_tile/final.def
  step g1200_spare_top_vt_share python3 scripts/vt_share.py build/g1200_spare/pol_tracker/final.def
  step g1200_spare_ir_total python3 scripts/ir_total.py build/signoff/lane_tile_1200_spare/report.json \
    build/signoff/pol_tracker_1200_spare/report.json
  step g1200_spare_flat_timing make spare-flat-timing
  step g1200_spare_views make spare-views-check
  step g1200_spare_scan_shift_lane_tile tools/scan_shift.sh lane_tile build/g1200_spare
  step g1200_spare_scan_shift_pol_tracker tools/scan_shift.sh pol_tracker build/g1200_spare


  # release 2.2, the limit hold in the metal layers of the routed 2.1 top: the change, its equivalence with
  # the patched rtl, views, the sign-off command, and the checks of 2.1 with the spares that it used
  step build_eco2 make eco2-final
  step equivalence_eco2 make eco2-equivalence
  step views_eco2 make eco2-views
  step signoff_pol_tracker_1200_eco2 signoff run signoff/pol_tracker_1200_eco2.toml -j $threads --record \
    --out build/signoff/pol_tracker_1200_eco2
  step eco2_spares make eco2-spare-check
  step eco2_bench_four_state make eco2-bench-four-state
  step eco2_gates_four_state env GATES_TOP=build/eco2 GATES_BENCH=build/eco2/src/tb/pol_tracker_tb.sv \
    tools/gates_four_state.sh build/g1200_spare core_reset workload hold_reset_min hold_regs hold_adapt hold_write \
    hold_meet hold_resets
  step eco2_mutants python3 scripts/eco2_mutants.py
  step eco2_scan_shift tools/scan_shift.sh pol_tracker build/g1200_spare build/eco2 build/eco2/change.tsv
  step eco2_floorplan python3 scripts/check_floorplan.py --level pol_tracker build/eco2/final.def \
    --lef build/g1200_spare/lane_tile/lane_tile.lef "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef" \
    --signal-layers "$(make -s print-TOP_SIGNAL_LAYERS)" --limits signoff/pol_tracker_1200_spare.limits.toml \
    --used build/eco2/change.tsv
  step eco2_vt_share python3 scripts/vt_share.py build/eco2/final.def
  step eco2_ir_total python3 scripts/ir_total.py build/signoff/lane_tile_1200_spare/report.json \
    build/signoff/pol_tracker_1200_eco2/report.json
  step eco2_flat_timing make eco2-flat-timing
  step eco2_views make eco2-views-check
}

lane_23() {
  # release 2.3, the new base of the grade for power: both levels anew with the 2.2 function, the designed
  # top clock trunk and the 2.1 spare plan, the checks of 2.1, the clock insertion and mutants of the patch
  step build_g1200_lp make lp-tile-final lp-tile-views lp-top-final
  step equivalence_g1200_lp_lane_tile make lp-equivalence-tile-final
  step equivalence_g1200_lp_pol_tracker make lp-equivalence-top-final
  step views_g1200_lp make lp-views
  step signoff_lane_tile_1200_lp signoff run signoff/lane_tile_1200_lp.toml -j $threads --record \
    --out build/signoff/lane_tile_1200_lp
  step signoff_pol_tracker_1200_lp signoff run signoff/pol_tracker_1200_lp.toml -j $threads --record \
    --out build/signoff/pol_tracker_1200_lp
  step g1200_lp_spares make lp-spare-check lp-spare-check-final
  step g1200_lp_bench_four_state make lp-bench-four-state
  step g1200_lp_gates_four_state env GATES_BENCH=build/g1200_lp/src/tb/pol_tracker_tb.sv \
    tools/gates_four_state.sh build/g1200_lp core_reset workload lp_reset_min lp_regs hold_adapt hold_write \
    hold_meet hold_resets
  step g1200_lp_mutants python3 scripts/lp_mutants.py
  step g1200_lp_slices python3 scripts/check_slices.py build/g1200_lp/lane_tile/final.def \
    build/g1200_lp/lane_tile/slice_sites.csv
  step g1200_lp_tile_floorplan python3 scripts/check_floorplan.py --level lane_tile \
    build/g1200_lp/lane_tile/final.def --signal-layers "$(make -s print-TILE_SIGNAL_LAYERS)" \
    --limits signoff/lane_tile_1200_lp.limits.toml --final
  step g1200_lp_top_floorplan python3 scripts/check_floorplan.py --level pol_tracker \
    build/g1200_lp/pol_tracker/final.def --lef build/g1200_lp/lane_tile/lane_tile.lef \
    "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef" --signal-layers "$(make -s print-TOP_SIGNAL_LAYERS)" \
    --limits signoff/pol_tracker_1200_lp.limits.toml
  step g1200_lp_tile_vt_share python3 scripts/vt_share.py build/g1200_lp/lane_tile/final.def
  step g1200_lp_top_vt_share python3 scripts/vt_share.py build/g1200_lp/pol_tracker/final.def
  step g1200_lp_ir_total python3 scripts/ir_total.py build/signoff/lane_tile_1200_lp/report.json \
    build/signoff/pol_tracker_1200_lp/report.json
  step g1200_lp_flat_timing make lp-flat-timing
  step g1200_lp_views make lp-views-check
  step g1200_lp_scan_shift_lane_tile tools/scan_shift.sh lane_tile build/g1200_lp
  step g1200_lp_scan_shift_pol_tracker tools/scan_shift.sh pol_tracker build/g1200_lp
}

lane release_10_11 lane_10
lane release_20 lane_20
lane release_21_22 lane_21
lane release_23 lane_23
collect_lanes

summary signoff
