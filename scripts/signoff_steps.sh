#!/bin/bash
# sign-off of every release from a clean build: each level to GDS, the ECOs on their routed tops, the
# sign-off command on each, and the project's own checks of the targets that the command does not
# measure, scheduled against one thread budget of the machine
cd "$(dirname "$0")/.." || exit 2
mkdir -p build/signoff_steps

# sign-off runs take a third of the machine each, so three run at once and one run's serial checks
# leave room for the others. The layouts keep the Makefile's pinned thread count, since the released
# databases must rebuild byte for byte, but use about two threads on average, so a build counts two
cores=$(nproc)
signoff_threads=$(( cores / 3 ))
signoff_threads=$(( signoff_threads < 2 ? 2 : signoff_threads ))
signoff() {
  echo "signoff run signoff/$1.toml -j $signoff_threads --record --out build/signoff/$1"
}
floorplan() {
  echo "python3 scripts/check_floorplan.py --level $1 $2 --signal-layers \"\$(make -s print-$3)\" --limits signoff/$4.limits.toml ${*:5}"
}
regfile_lef='$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef'
S=$signoff_threads

python3 scripts/schedule.py - --threads "$cores" --logs build/signoff_steps --name signoff "$@" <<PLAN
# the patched sources of the grades, once, ahead of the builds that share them
sources | 1 | - | make grade-src eco2-src lp-src

# builds, the longest chains first
build_lane_tile | 2 | sources | make tile-final tile-views
build_g1200_lp_tile | 2 | sources | make lp-tile-final lp-tile-views
build_g1200_spare_tile | 2 | sources | make spare-tile-final spare-tile-views
build_g1200_tile | 2 | sources | make grade-tile-final grade-tile-views
build_pol_tracker | 2 | build_lane_tile | make top-final
build_g1200_lp_top | 2 | build_g1200_lp_tile | make lp-top-final
build_g1200_spare_top | 2 | build_g1200_spare_tile | make spare-top-final
build_g1200_top | 2 | build_g1200_tile | make grade-top-final
views | 2 | build_pol_tracker | make views
views_g1200_lp | 2 | build_g1200_lp_top | make lp-views
views_g1200_spare | 2 | build_g1200_spare_top | make spare-views
views_g1200 | 2 | build_g1200_top | make grade-views
build_eco2 | 2 | views_g1200_spare | make eco2-final
build_eco1 | 2 | views | make eco-final
views_eco2 | 2 | build_eco2 | make eco2-views
views_eco1 | 2 | build_eco1 | make eco-views

# the sign-off command, each tile ahead of its tops, since a top's levels check reads the tile's run
signoff_lane_tile_1200_lp | $S | views_g1200_lp | $(signoff lane_tile_1200_lp)
signoff_lane_tile_1200_spare | $S | views_g1200_spare | $(signoff lane_tile_1200_spare)
signoff_lane_tile | $S | views | $(signoff lane_tile)
signoff_lane_tile_1200 | $S | views_g1200 | $(signoff lane_tile_1200)
signoff_pol_tracker_1200_lp | $S | signoff_lane_tile_1200_lp | $(signoff pol_tracker_1200_lp)
signoff_pol_tracker_1200_spare | $S | signoff_lane_tile_1200_spare | $(signoff pol_tracker_1200_spare)
signoff_pol_tracker_1200_eco2 | $S | signoff_lane_tile_1200_spare,views_eco2 | $(signoff pol_tracker_1200_eco2)
signoff_pol_tracker | $S | signoff_lane_tile | $(signoff pol_tracker)
signoff_pol_tracker_eco1 | $S | signoff_lane_tile,views_eco1 | $(signoff pol_tracker_eco1)
signoff_pol_tracker_1200 | $S | signoff_lane_tile_1200 | $(signoff pol_tracker_1200)

# routed netlists against the rtl
equivalence_lane_tile | 2 | build_lane_tile | make equivalence-tile-final
equivalence_pol_tracker | 2 | build_pol_tracker | make equivalence-top-final
equivalence_eco1 | 2 | build_eco1 | make equivalence-eco1
equivalence_g1200_lane_tile | 2 | build_g1200_tile | make grade-equivalence-tile-final
equivalence_g1200_pol_tracker | 2 | build_g1200_top | make grade-equivalence-top-final
equivalence_g1200_spare_lane_tile | 2 | build_g1200_spare_tile | make spare-equivalence-tile-final
equivalence_g1200_spare_pol_tracker | 2 | build_g1200_spare_top | make spare-equivalence-top-final
equivalence_eco2 | 2 | build_eco2 | make eco2-equivalence
equivalence_g1200_lp_lane_tile | 2 | build_g1200_lp_tile | make lp-equivalence-tile-final
equivalence_g1200_lp_pol_tracker | 2 | build_g1200_lp_top | make lp-equivalence-top-final

# mutants of each patch, and the benches in four-state logic on rtl and netlists
g1200_mutants | 2 | build_g1200_top | python3 scripts/grade_mutants.py
g1200_lp_mutants | 2 | build_g1200_lp_top | python3 scripts/lp_mutants.py
eco2_mutants | 2 | build_eco2 | python3 scripts/eco2_mutants.py
eco1_mutants | 2 | build_eco1 | python3 scripts/eco_mutants.py
gates_four_state | 1 | build_pol_tracker | tools/gates_four_state.sh build
eco1_bench_four_state | 1 | build_eco1 | make eco-bench-four-state
eco1_gates_four_state | 1 | build_eco1 | env GATES_TOP=build/eco1 GATES_BENCH=build/eco1/src/tb/pol_tracker_tb.sv tools/gates_four_state.sh build core_reset workload limit_reset_min limit_regs limit_saturation
g1200_bench_four_state | 1 | build_g1200_top | make grade-bench-four-state
g1200_gates_four_state | 1 | build_g1200_top | env GATES_BENCH=build/g1200/src/tb/pol_tracker_tb.sv tools/gates_four_state.sh build/g1200 core_reset workload limit_reset_min limit_regs limit_saturation
g1200_spare_gates_four_state | 1 | build_g1200_spare_top | env GATES_BENCH=build/g1200/src/tb/pol_tracker_tb.sv tools/gates_four_state.sh build/g1200_spare core_reset workload limit_reset_min limit_regs limit_saturation
eco2_bench_four_state | 1 | build_eco2 | make eco2-bench-four-state
eco2_gates_four_state | 1 | build_eco2 | env GATES_TOP=build/eco2 GATES_BENCH=build/eco2/src/tb/pol_tracker_tb.sv tools/gates_four_state.sh build/g1200_spare core_reset workload hold_reset_min hold_regs hold_adapt hold_write hold_meet hold_resets
g1200_lp_bench_four_state | 1 | build_g1200_lp_top | make lp-bench-four-state
g1200_lp_gates_four_state | 1 | build_g1200_lp_top | env GATES_BENCH=build/g1200_lp/src/tb/pol_tracker_tb.sv tools/gates_four_state.sh build/g1200_lp core_reset workload lp_reset_min lp_regs hold_adapt hold_write hold_meet hold_resets converged_qam core_reset_min

# release 1.0 and its 1.1 ECO
slices | 1 | build_lane_tile | python3 scripts/check_slices.py build/lane_tile/final.def build/lane_tile/slice_sites.csv
tile_floorplan | 1 | build_lane_tile | $(floorplan lane_tile build/lane_tile/final.def TILE_SIGNAL_LAYERS lane_tile --final)
top_floorplan | 1 | build_pol_tracker | $(floorplan pol_tracker build/pol_tracker/final.def TOP_SIGNAL_LAYERS pol_tracker --lef build/lane_tile/lane_tile.lef "$regfile_lef")
tile_vt_share | 1 | build_lane_tile | python3 scripts/vt_share.py build/lane_tile/final.def
top_vt_share | 1 | build_pol_tracker | python3 scripts/vt_share.py build/pol_tracker/final.def
ir_total | 1 | signoff_lane_tile,signoff_pol_tracker | python3 scripts/ir_total.py build/signoff/lane_tile/report.json build/signoff/pol_tracker/report.json
flat_timing | 2 | build_pol_tracker | make flat-timing
views_lef | 1 | views | make views-check-lef
views_liberty | 1 | views,flat_timing | make views-check-liberty
scan_shift_lane_tile | 1 | build_lane_tile | tools/scan_shift.sh lane_tile build
scan_shift_pol_tracker | 1 | build_pol_tracker | tools/scan_shift.sh pol_tracker build
eco1_scan_shift | 1 | build_eco1 | tools/scan_shift.sh pol_tracker build build/eco1
eco1_floorplan | 1 | build_eco1 | $(floorplan pol_tracker build/eco1/final.def TOP_SIGNAL_LAYERS pol_tracker --lef build/lane_tile/lane_tile.lef "$regfile_lef")
eco1_vt_share | 1 | build_eco1 | python3 scripts/vt_share.py build/eco1/final.def
eco1_ir_total | 1 | signoff_lane_tile,signoff_pol_tracker_eco1 | python3 scripts/ir_total.py build/signoff/lane_tile/report.json build/signoff/pol_tracker_eco1/report.json
eco1_flat_timing | 2 | build_eco1 | make eco-flat-timing
eco1_views | 1 | views_eco1,views | make eco-views-check

# release 2.0, the 1200 MHz grade
g1200_slices | 1 | build_g1200_tile | python3 scripts/check_slices.py build/g1200/lane_tile/final.def build/g1200/lane_tile/slice_sites.csv
g1200_tile_floorplan | 1 | build_g1200_tile | $(floorplan lane_tile build/g1200/lane_tile/final.def TILE_SIGNAL_LAYERS lane_tile_1200 --final)
g1200_top_floorplan | 1 | build_g1200_top | $(floorplan pol_tracker build/g1200/pol_tracker/final.def TOP_SIGNAL_LAYERS pol_tracker_1200 --lef build/g1200/lane_tile/lane_tile.lef "$regfile_lef")
g1200_tile_vt_share | 1 | build_g1200_tile | python3 scripts/vt_share.py build/g1200/lane_tile/final.def
g1200_top_vt_share | 1 | build_g1200_top | python3 scripts/vt_share.py build/g1200/pol_tracker/final.def
g1200_ir_total | 1 | signoff_lane_tile_1200,signoff_pol_tracker_1200 | python3 scripts/ir_total.py build/signoff/lane_tile_1200/report.json build/signoff/pol_tracker_1200/report.json
g1200_flat_timing | 2 | build_g1200_top | make grade-flat-timing
g1200_views | 1 | views_g1200 | make grade-views-check
g1200_scan_shift_lane_tile | 1 | build_g1200_tile | tools/scan_shift.sh lane_tile build/g1200
g1200_scan_shift_pol_tracker | 1 | build_g1200_top | tools/scan_shift.sh pol_tracker build/g1200

# release 2.1, the grade with spare cells, and its 2.2 change
g1200_spare_spares | 1 | views_g1200_spare | make spare-spare-check spare-spare-check-final
g1200_spare_slices | 1 | build_g1200_spare_tile | python3 scripts/check_slices.py build/g1200_spare/lane_tile/final.def build/g1200_spare/lane_tile/slice_sites.csv
g1200_spare_tile_floorplan | 1 | build_g1200_spare_tile | $(floorplan lane_tile build/g1200_spare/lane_tile/final.def TILE_SIGNAL_LAYERS lane_tile_1200_spare --final)
g1200_spare_top_floorplan | 1 | build_g1200_spare_top | $(floorplan pol_tracker build/g1200_spare/pol_tracker/final.def TOP_SIGNAL_LAYERS pol_tracker_1200_spare --lef build/g1200_spare/lane_tile/lane_tile.lef "$regfile_lef")
g1200_spare_tile_vt_share | 1 | build_g1200_spare_tile | python3 scripts/vt_share.py build/g1200_spare/lane_tile/final.def
g1200_spare_top_vt_share | 1 | build_g1200_spare_top | python3 scripts/vt_share.py build/g1200_spare/pol_tracker/final.def
g1200_spare_ir_total | 1 | signoff_lane_tile_1200_spare,signoff_pol_tracker_1200_spare | python3 scripts/ir_total.py build/signoff/lane_tile_1200_spare/report.json build/signoff/pol_tracker_1200_spare/report.json
g1200_spare_flat_timing | 2 | build_g1200_spare_top | make spare-flat-timing
g1200_spare_views | 1 | views_g1200_spare | make spare-views-check
g1200_spare_scan_shift_lane_tile | 1 | build_g1200_spare_tile | tools/scan_shift.sh lane_tile build/g1200_spare
g1200_spare_scan_shift_pol_tracker | 1 | build_g1200_spare_top | tools/scan_shift.sh pol_tracker build/g1200_spare
eco2_spares | 1 | views_eco2 | make eco2-spare-check
eco2_scan_shift | 1 | build_eco2 | tools/scan_shift.sh pol_tracker build/g1200_spare build/eco2 build/eco2/change.tsv
eco2_floorplan | 1 | build_eco2 | $(floorplan pol_tracker build/eco2/final.def TOP_SIGNAL_LAYERS pol_tracker_1200_spare --lef build/g1200_spare/lane_tile/lane_tile.lef "$regfile_lef" --used build/eco2/change.tsv)
eco2_vt_share | 1 | build_eco2 | python3 scripts/vt_share.py build/eco2/final.def
eco2_ir_total | 1 | signoff_lane_tile_1200_spare,signoff_pol_tracker_1200_eco2 | python3 scripts/ir_total.py build/signoff/lane_tile_1200_spare/report.json build/signoff/pol_tracker_1200_eco2/report.json
eco2_flat_timing | 2 | build_eco2 | make eco2-flat-timing
eco2_views | 1 | views_eco2 | make eco2-views-check

# release 2.3, the low-power base of the grade
g1200_lp_spares | 1 | views_g1200_lp | make lp-spare-check lp-spare-check-final
g1200_lp_slices | 1 | build_g1200_lp_tile | python3 scripts/check_slices.py build/g1200_lp/lane_tile/final.def build/g1200_lp/lane_tile/slice_sites.csv
g1200_lp_tile_floorplan | 1 | build_g1200_lp_tile | $(floorplan lane_tile build/g1200_lp/lane_tile/final.def TILE_SIGNAL_LAYERS lane_tile_1200_lp --final)
g1200_lp_top_floorplan | 1 | build_g1200_lp_top | $(floorplan pol_tracker build/g1200_lp/pol_tracker/final.def TOP_SIGNAL_LAYERS pol_tracker_1200_lp --lef build/g1200_lp/lane_tile/lane_tile.lef "$regfile_lef")
g1200_lp_tile_vt_share | 1 | build_g1200_lp_tile | python3 scripts/vt_share.py build/g1200_lp/lane_tile/final.def
g1200_lp_top_vt_share | 1 | build_g1200_lp_top | python3 scripts/vt_share.py build/g1200_lp/pol_tracker/final.def
g1200_lp_ir_total | 1 | signoff_lane_tile_1200_lp,signoff_pol_tracker_1200_lp | python3 scripts/ir_total.py build/signoff/lane_tile_1200_lp/report.json build/signoff/pol_tracker_1200_lp/report.json
g1200_lp_flat_timing | 2 | build_g1200_lp_top | make lp-flat-timing
g1200_lp_views | 1 | views_g1200_lp | make lp-views-check
g1200_lp_trunk | 1 | build_g1200_lp_top | make lp-trunk-check
g1200_lp_scan_shift_lane_tile | 1 | build_g1200_lp_tile | tools/scan_shift.sh lane_tile build/g1200_lp
g1200_lp_scan_shift_pol_tracker | 1 | build_g1200_lp_top | tools/scan_shift.sh pol_tracker build/g1200_lp
PLAN
