PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
THREADS ?= 8
PYTHON ?= python3

include tools/tools.mk

export PLATFORM_DIR
export FLOW_DIR := $(CURDIR)/flow

MACRO := fakeregfile_64x64
MACRO_LEF := $(PLATFORM_DIR)/lef/$(MACRO).lef
KIT_MACRO_LIB := $(PLATFORM_DIR)/lib/NLDM/$(MACRO).lib
MACRO_LIB := $(BUILD)/macros/$(MACRO).lib

# a grade builds from its own copy of the sources, with its own constraints and configurations
GRADE ?=
RTL_DIR ?= rtl
TILE_RTL := $(addprefix $(RTL_DIR)/,pol_tracker_config.sv round_sat.sv clock_gate.sv tap_filter.sv error_unit.sv \
  gradient_unit.sv lane_tile.sv)
TOP_RTL := $(TILE_RTL) $(addprefix $(RTL_DIR)/,sync_2ff.sv reset_control.sv regfile_64x192.sv input_feeder.sv \
  delay_line.sv reduce_pair.sv reduce_quad.sv reduce_eight.sv tap_accumulators.sv gradient_reduce.sv axi_regfile.sv \
  pol_tracker.sv)
TILE_SDC_GRADE = $(GRADE)
TILE_SDC = constraints/lane_tile$(TILE_SDC_GRADE)_func.sdc
TOP_SDC = constraints/pol_tracker$(TOP_SDC_GRADE)_func.sdc
TOP_SHIFT_SDC = constraints/pol_tracker$(TOP_SDC_GRADE)_shift.sdc

TILE_SIGNAL_LAYERS := M2-M5
TOP_SIGNAL_LAYERS := M2-M7
# the layers that the 2.2 change may route on: those of the nets that it cuts in 2.1
ECO2_SIGNAL_LAYERS := M2-M7
TOP_SYNTH_MARGIN := 60
# the SLVT share in percent that the recovery after routing aims at, and the setup slack in ps that it
# keeps, by the router's own extraction
VT_TARGET := 22
VT_MARGIN := 10
# setup margin in ps of the tile's repair at global route, ahead of detailed routing and extraction
TILE_ROUTE_MARGIN := 0
# hold margin in ps of the tile's repairs after the clock tree and at global route
TILE_HOLD_MARGIN := 10
ifneq ($(filter _1200 _1200_spare _1200_lp,$(GRADE)),)
# the reduction's sums cross up to 150 um of the strip after synthesis, which the estimate does not see
TOP_SYNTH_MARGIN := 150
# the grade tile's repairs take it over the SLVT share, and sign-off read 22 ps more setup slack than
# the router's extraction on the first routed tile; recovery stops a point inside the share's limit
VT_TARGET := 24
VT_MARGIN := 0
# the grade tile lost 30 ps from global route to extraction on its multipliers; its repairs then fill
# the core beyond 59%, and most of the hold buffers after the clock tree pad ends that already meet
TILE_ROUTE_MARGIN := 5
TILE_HOLD_MARGIN := 6
endif
# the spare groups, the hold cells, the tile's placement density, the register files' clock and the
# scan output buffers, which 2.1 alone sets (specification, Release 2.1)
TOP_SDC_GRADE := $(GRADE)
TILE_PLACE_DENSITY := 0.60
REGFILE_ON_ROOT := 0
SCAN_OUTPUT_BUFFERS := 0
TOP_ECO_ROUNDS := 2
SPARE_SHARE :=
TILE_SPARE_GRID :=
HOLD_CELLS :=
ifneq ($(filter _1200_spare _1200_lp,$(GRADE)),)
TOP_SDC_GRADE := _1200
TILE_PLACE_DENSITY := 0.52
REGFILE_ON_ROOT := 1
SCAN_OUTPUT_BUFFERS := 1
TOP_ECO_ROUNDS := 4
SPARE_SHARE := 1.2
TILE_SPARE_GRID := 2 8
HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
endif
# release 2.3 keeps the 2.1 tile's constraints and spare plan, gives the top a designed clock trunk, and
# prices the tile's placement and repairs by the workload's activity. The tile's clock leaves aim at a
# slew of 60 ps (limit 75 ps at the registers), which takes a fifth of its clock buffers away.
CLOCK_TRUNK := 0
ECO_CHAIN_LENGTH :=
TOP_SPARE_REACH := 24
TILE_SINK_SLEW := 0
TILE_POWER_PRICING :=
CLOCK_INSERTION_LIMIT :=
TILE_SYNTH_EFFORT :=
# the top's placement and tree stages may price signal wires on one layer, and global placement may
# leave the netlist alone (runs 75 to 77 of 2.3; no release sets them)
TOP_PLACE_WIRE_LAYER :=
TOP_PLACE_KEEP_NETLIST :=
FLAT_SETUP_MIN := 0
FLAT_HOLD_MIN := 0
EXTRA_BENCH_RUNS :=
ECO_SLEW_REPAIR :=
ifeq ($(GRADE),_1200_lp)
# release 2.3 asks the flat hierarchy for 10 ps of setup at SS and 5 ps of hold at FF, in both modes,
# on the router's extraction, which carries about 9% more wire capacitance than the sign-off's
FLAT_SETUP_MIN := 10
FLAT_HOLD_MIN := 5
# at the default effort the tile with the tap gates came out 80 um2 larger than the 2.1 tile, 43 of them
# the gates and the rest spread over all three units; at high effort it is the 2.1 tile's size
TILE_SYNTH_EFFORT := high
TILE_SDC_GRADE := _1200_spare
CLOCK_TRUNK := 1
TILE_POWER_PRICING := 1
TILE_SINK_SLEW := 75
CLOCK_INSERTION_LIMIT := 500
# 1.1% of the tile's placed cells keeps the 2.1 grid of 16 groups, 240 spares
SPARE_SHARE := 1.1
# global placement leaves an AXI address register over tile 1, beyond 24 um of every free spare site;
# 26 um covers it, and leaves 4 um for legalizing to the placed and routed checks of 30 um
TOP_SPARE_REACH := 26
# the route stage strung 14 slew buffers of one output net along the one-row margin north of tile 7
ECO_CHAIN_LENGTH := 8
# bench runs of the sign-off configuration beyond the twelve of the design description
EXTRA_BENCH_RUNS := converged_qam core_reset_min
# a hold cell of the ECO stage was left driving 67 um of a tap broadcast net at 260 ps of slew
ECO_SLEW_REPAIR := 1
endif
TILE_WIDTH ?= 55.08
TILE_HEIGHT ?= 84.24

.PHONY: all tile top synth place ci signoff flat-timing clean bench-four-state eco-bench-four-state unit-counts tile-views tile-equivalence top-synth top-groute \
  macro-model eco-src eco-synth eco-final
all: place

# content stamps: a stage reruns when the content of its inputs changes, not their dates
# the temporary file is the shell's own, since the release builds of make signoff share the grade's source stamp
STAMP = mkdir -p $(dir $@) && (cat $(filter-out FORCE,$^); echo "$(STAMP_VARS)") | sha256sum > $@.$$$$.new && \
  (cmp -s $@.$$$$.new $@ && rm $@.$$$$.new || mv $@.$$$$.new $@)
STAMP_VARS = TILE=$(TILE_WIDTH)x$(TILE_HEIGHT) MARGIN=$(TOP_SYNTH_MARGIN) LAYERS=$(TILE_SIGNAL_LAYERS),$(TOP_SIGNAL_LAYERS) VT=$(VT_TARGET),$(VT_MARGIN) ROUTE=$(TILE_ROUTE_MARGIN),$(TILE_HOLD_MARGIN) \
  SPARES=$(SPARE_SHARE),$(TILE_SPARE_GRID) HOLD=$(HOLD_CELLS) DENSITY=$(TILE_PLACE_DENSITY) REGFILE=$(REGFILE_ON_ROOT) SCAN_BUFFERS=$(SCAN_OUTPUT_BUFFERS) \
  TRUNK=$(CLOCK_TRUNK) POWER=$(TILE_POWER_PRICING) SINK_SLEW=$(TILE_SINK_SLEW) REACH=$(TOP_SPARE_REACH) EFFORT=$(TILE_SYNTH_EFFORT) PLACE_WIRES=$(TOP_PLACE_WIRE_LAYER),$(TOP_PLACE_KEEP_NETLIST)

# register-file timing model
# the kit's view carries its own internal and leakage power, which sign-off would count on top of the
# specification's figure for each macro, so the layout and sign-off read this model without it
$(BUILD)/macros/$(MACRO).stamp: private STAMP_VARS = $(MACRO)
$(BUILD)/macros/$(MACRO).stamp: scripts/regfile_liberty.py $(MACRO_LEF) $(KIT_MACRO_LIB) FORCE
	@$(STAMP)
$(MACRO_LIB): $(BUILD)/macros/$(MACRO).stamp
	$(PYTHON) scripts/regfile_liberty.py --lef $(MACRO_LEF) --lib $(KIT_MACRO_LIB) --out $@
macro-model: $(MACRO_LIB)

# the workload's activity, which the tile's placement and repairs price where a grade asks for it
WORKLOAD_VCD := $(BUILD)/activity/workload.vcd
WORKLOAD_DESIGN ?= designs/pol_tracker$(GRADE).json
PRICED_VCD := $(if $(TILE_POWER_PRICING),$(WORKLOAD_VCD))
$(WORKLOAD_VCD): $(TOP_RTL) $(WORKLOAD_DESIGN) tools/workload_vcd.sh
	$(call workload_vcd,$@,$(WORKLOAD_DESIGN))

# lane tile
TILE := $(BUILD)/lane_tile
$(TILE)/rtl.stamp: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl FORCE
	@$(STAMP)
$(TILE)/synth/synth.v: $(TILE)/rtl.stamp
	$(call synthesize,lane_tile,$(TILE)/synth,$(TILE_RTL),$(TILE_SDC),,,,,$(TILE_SYNTH_EFFORT))

$(TILE)/floorplan.stamp: $(TILE)/synth/synth.v flow/setup.tcl flow/lane_tile_floorplan.tcl flow/lane_tile_pins.tcl flow/scan_swap.tcl FORCE
	@$(STAMP)
$(TILE)/2_floorplan.def: $(TILE)/floorplan.stamp
	LEVEL=lane_tile NETLIST=$(TILE)/synth/synth.v FLOW_SDC=$(TILE_SDC) MACRO_LEFS= MACRO_LIBS= \
	TILE_WIDTH=$(TILE_WIDTH) TILE_HEIGHT=$(TILE_HEIGHT) OUT_DB=$(TILE)/2_floorplan.odb OUT_DEF=$@ \
	$(call layout,flow/lane_tile_floorplan.tcl,$(TILE)/2_floorplan.log)

$(TILE)/scan.stamp: $(TILE)/2_floorplan.def flow/scan.tcl flow/scan_swap.tcl FORCE
	@$(STAMP)
$(TILE)/3_scan.def: $(TILE)/scan.stamp
	LEVEL=lane_tile IN_DB=$(TILE)/2_floorplan.odb FLOW_SDC=$(TILE_SDC) MACRO_LEFS= MACRO_LIBS= \
	OUT_DB=$(TILE)/3_scan.odb OUT_DEF=$@ \
	$(call layout,flow/scan.tcl,$(TILE)/3_scan.log)

# datapath registers in bit-ordered slices, fixed before global placement
$(TILE)/slices.stamp: $(TILE)/3_scan.def flow/register_slices.py FORCE
	@$(STAMP)
$(TILE)/4_slices.def: $(TILE)/slices.stamp
	IN_DEF=$(TILE)/3_scan.def OUT_DEF=$@ SITES=$(TILE)/slice_sites.csv \
	openroad -python -no_splash -exit flow/register_slices.py > $(TILE)/4_slices.log 2>&1 || (tail -20 $(TILE)/4_slices.log; exit 1)

$(TILE)/place.stamp: $(TILE)/4_slices.def $(PRICED_VCD) $(if $(PRICED_VCD),$(POWER_HOOK)) flow/place.tcl flow/vt_recovery.tcl flow/checks.tcl flow/lane_tile_scan_stitch.tcl flow/scan_procs.tcl \
  flow/spares.tcl flow/spare_group.csv FORCE
	@$(STAMP)
$(TILE)/5_place.def: $(TILE)/place.stamp
	LEVEL=lane_tile IN_DEF=$(TILE)/4_slices.def FLOW_SDC=$(TILE_SDC) MACRO_LEFS= MACRO_LIBS= \
	POWER_HOOK=$(if $(PRICED_VCD),$(POWER_HOOK)) POWER_VCD=$(PRICED_VCD) POWER_SCOPE=pol_tracker_tb/dut/u_tile_0 SIGNAL_LAYERS=$(TILE_SIGNAL_LAYERS) PLACE_DENSITY=$(TILE_PLACE_DENSITY) PRE_PLACE= SCAN_STITCH=lane_tile_scan_stitch.tcl \
	SPARE_SHARE=$(SPARE_SHARE) SPARE_GRID="$(TILE_SPARE_GRID)" SCAN_OUTPUT_BUFFERS=$(SCAN_OUTPUT_BUFFERS) OUT_DB=$(TILE)/5_place.odb OUT_DEF=$@ OUT_NETLIST=$(TILE)/5_place.v \
	$(call layout,flow/place.tcl,$(TILE)/5_place.log)

# tile views for the top: the LEF abstract and one timing model a corner
$(TILE)/views.stamp: $(TILE)/final.def flow/abstract.tcl $(TILE_SDC) FORCE
	@$(STAMP)
$(TILE)/lane_tile.lef $(TILE)/lane_tile_SS.lib: $(TILE)/views.stamp
	LEVEL=lane_tile IN_DB=$(TILE)/final.odb FLOW_SDC=$(TILE_SDC) MACRO_LEFS= MACRO_LIBS= \
	CORNER=SS PARASITICS=$(TILE)/final.spef OUT_LIB=$(TILE)/lane_tile_SS.lib OUT_LEF=$(TILE)/lane_tile.lef \
	$(call layout,flow/abstract.tcl,$(TILE)/views_SS.log)
$(TILE)/lane_tile_FF.lib: $(TILE)/views.stamp
	LEVEL=lane_tile IN_DB=$(TILE)/final.odb FLOW_SDC=$(TILE_SDC) MACRO_LEFS= MACRO_LIBS= \
	CORNER=FF PARASITICS=$(TILE)/final.spef OUT_LIB=$@ \
	$(call layout,flow/abstract.tcl,$(TILE)/views_FF.log)

$(TILE)/lane_tile_TT.lib: $(TILE)/views.stamp
	LEVEL=lane_tile IN_DB=$(TILE)/final.odb FLOW_SDC=$(TILE_SDC) MACRO_LEFS= MACRO_LIBS= \
	CORNER=TT PARASITICS=$(TILE)/final.spef OUT_LIB=$@ \
	$(call layout,flow/abstract.tcl,$(TILE)/views_TT.log)

# clock tree and the repairs behind it, at the slow and fast corners together
$(TILE)/cts.stamp: $(TILE)/5_place.def $(PRICED_VCD) $(if $(PRICED_VCD),$(POWER_HOOK)) flow/cts.tcl flow/setup.tcl FORCE
	@$(STAMP)
$(TILE)/6_cts.def: $(TILE)/cts.stamp
	LEVEL=lane_tile IN_DB=$(TILE)/5_place.odb FLOW_SDC=$(TILE_SDC) MACRO_LEFS= MACRO_LIBS= \
	POWER_HOOK=$(if $(PRICED_VCD),$(POWER_HOOK)) POWER_VCD=$(PRICED_VCD) POWER_SCOPE=pol_tracker_tb/dut/u_tile_0 CORNERS="SS FF" SIGNAL_LAYERS=$(TILE_SIGNAL_LAYERS) PRE_CTS= POST_CTS= CTS_MAX_SKEW=30 CTS_MAX_SINK_SLEW=$(TILE_SINK_SLEW) HOLD_MARGIN=$(TILE_HOLD_MARGIN) HOLD_CELLS="$(HOLD_CELLS)" \
	OUT_DB=$(TILE)/6_cts.odb OUT_DEF=$@ \
	$(call layout,flow/cts.tcl,$(TILE)/6_cts.log)

# routing, fill and extraction
$(TILE)/route.stamp: $(TILE)/6_cts.def $(PRICED_VCD) $(if $(PRICED_VCD),$(POWER_HOOK)) flow/route.tcl flow/vt_recovery.tcl FORCE
	@$(STAMP)
$(TILE)/7_route.def: $(TILE)/route.stamp
	LEVEL=lane_tile IN_DB=$(TILE)/6_cts.odb FLOW_SDC=$(TILE_SDC) MACRO_LEFS= MACRO_LIBS= \
	POWER_HOOK=$(if $(PRICED_VCD),$(POWER_HOOK)) POWER_VCD=$(PRICED_VCD) POWER_SCOPE=pol_tracker_tb/dut/u_tile_0 CORNERS="SS FF" SIGNAL_LAYERS=$(TILE_SIGNAL_LAYERS) LAYER_ADJUSTMENTS= HOLD_MARGIN=$(TILE_HOLD_MARGIN) HOLD_CELLS="$(HOLD_CELLS)" SETUP_MARGIN=$(TILE_ROUTE_MARGIN) VT_TARGET=$(VT_TARGET) VT_MARGIN=$(VT_MARGIN) THREADS=$(THREADS) \
	OUT_CONGESTION=$(TILE)/7_congestion.rpt OUT_DRC=$(TILE)/7_route_drc.rpt OUT_DB=$(TILE)/7_route.odb \
	OUT_DEF=$@ OUT_NETLIST=$(TILE)/7_route.v \
	$(call layout,flow/route.tcl,$(TILE)/7_route.log)

# final database and GDS of the tile
$(TILE)/final.def: $(TILE)/7_route.def
	cp $< $@
	cp $(TILE)/7_route.odb $(TILE)/final.odb
	cp $(TILE)/7_route.spef $(TILE)/final.spef
	cp $(TILE)/7_route.v $(TILE)/final.v
$(TILE)/final.gds: $(TILE)/final.def flow/gds.sh
	flow/gds.sh lane_tile $< $@

tile: $(TILE)/5_place.def
	$(PYTHON) scripts/check_slices.py $(TILE)/5_place.def $(TILE)/slice_sites.csv

# the placed tile netlist against the rtl
$(TILE)/equivalence.ok: $(TILE)/5_place.def tools/equivalence.sh
	$(call equivalence,lane_tile,$(TILE)/5_place.v,$(TILE)/synth/stages,$(TILE_RTL))
	touch $@
tile-equivalence: $(TILE)/equivalence.ok
tile-cts: $(TILE)/6_cts.def
tile-route: $(TILE)/7_route.def
tile-final: $(TILE)/final.def $(TILE)/final.gds
tile-views: $(TILE)/lane_tile.lef $(TILE)/lane_tile_SS.lib $(TILE)/lane_tile_FF.lib $(TILE)/lane_tile_TT.lib
synth: $(TILE)/synth/synth.v

# top level, with the tile as a hardened block
TOP := $(BUILD)/pol_tracker
TOP_MACRO_LIBS := $(MACRO_LIB) $(TILE)/lane_tile_SS.lib
TOP_MACRO_LEFS := $(MACRO_LEF) $(TILE)/lane_tile.lef
$(TOP)/rtl.stamp: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TILE)/lane_tile_SS.lib $(MACRO_LIB) FORCE
	@$(STAMP)
$(TOP)/synth/synth.v: $(TOP)/rtl.stamp
	$(call synthesize,pol_tracker,$(TOP)/synth,$(TOP_RTL),$(TOP_SDC),lane_tile,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),$(TOP_SYNTH_MARGIN))

$(TOP)/floorplan.stamp: $(TOP)/synth/synth.v flow/setup.tcl flow/pol_tracker_floorplan.tcl flow/pol_tracker_pins.tcl \
  flow/pol_tracker_pdn.tcl flow/channel_taps.tcl FORCE
	@$(STAMP)
$(TOP)/2_floorplan.def: $(TOP)/floorplan.stamp
	LEVEL=pol_tracker NETLIST=$(TOP)/synth/synth.v FLOW_SDC=$(TOP_SDC) \
	MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" OUT_DB=$(TOP)/2_floorplan.odb OUT_DEF=$@ \
	$(call layout,flow/pol_tracker_floorplan.tcl,$(TOP)/2_floorplan.log)

$(TOP)/scan.stamp: $(TOP)/2_floorplan.def flow/scan.tcl flow/scan_swap.tcl FORCE
	@$(STAMP)
$(TOP)/3_scan.def: $(TOP)/scan.stamp
	LEVEL=pol_tracker IN_DB=$(TOP)/2_floorplan.odb FLOW_SDC=$(TOP_SDC) \
	MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" OUT_DB=$(TOP)/3_scan.odb OUT_DEF=$@ \
	$(call layout,flow/scan.tcl,$(TOP)/3_scan.log)

$(TOP)/place.stamp: $(TOP)/3_scan.def flow/place.tcl flow/vt_recovery.tcl flow/checks.tcl flow/pol_tracker_scan_stitch.tcl flow/scan_procs.tcl \
  flow/pol_tracker_fences.tcl flow/pol_tracker_spans.tcl flow/spares.tcl flow/spare_group.csv FORCE
	@$(STAMP)
$(TOP)/5_place.def: $(TOP)/place.stamp
	LEVEL=pol_tracker IN_DEF=$(TOP)/3_scan.def FLOW_SDC=$(TOP_SDC) \
	MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) PLACE_DENSITY=0.55 \
	PRE_PLACE=pol_tracker_fences.tcl SCAN_STITCH=pol_tracker_scan_stitch.tcl SPARE_SHARE=$(SPARE_SHARE) SPARE_GRID= SPARE_STEP=3 SPARE_REACH=$(TOP_SPARE_REACH) SCAN_OUTPUT_BUFFERS=$(SCAN_OUTPUT_BUFFERS) \
	PLACE_WIRE_LAYER=$(TOP_PLACE_WIRE_LAYER) PLACE_KEEP_NETLIST=$(TOP_PLACE_KEEP_NETLIST) \
	OUT_DB=$(TOP)/5_place.odb OUT_DEF=$@ OUT_NETLIST=$(TOP)/5_place.v \
	$(call layout,flow/place.tcl,$(TOP)/5_place.log)

$(TOP)/groute.stamp: $(TOP)/5_place.def flow/groute.tcl FORCE
	@$(STAMP)
$(TOP)/6_groute.odb: $(TOP)/groute.stamp
	LEVEL=pol_tracker IN_DB=$(TOP)/5_place.odb FLOW_SDC=$(TOP_SDC) \
	MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) \
	OUT_CONGESTION=$(TOP)/6_congestion.rpt OUT_DB=$@ \
	$(call layout,flow/groute.tcl,$(TOP)/6_groute.log)

$(TOP)/cts.stamp: $(TOP)/5_place.def $(LAYER_HOOK) flow/pol_tracker_tree.tcl flow/pol_tracker_clock_groups.tcl flow/setup.tcl \
  flow/pol_tracker_clock_balance.tcl FORCE
	@$(STAMP)
$(TOP)/6_cts.def: $(TOP)/cts.stamp
	LEVEL=pol_tracker IN_DB=$(TOP)/5_place.odb FLOW_SDC=$(TOP_SDC) \
	MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" CORNERS=SS SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) REGFILE_ON_ROOT=$(REGFILE_ON_ROOT) CLOCK_TRUNK=$(CLOCK_TRUNK) LAYER_HOOK=$(LAYER_HOOK) \
	PLACE_WIRE_LAYER=$(TOP_PLACE_WIRE_LAYER) OUT_DB=$(TOP)/6_cts.odb OUT_DEF=$@ \
	$(call layout,flow/pol_tracker_tree.tcl,$(TOP)/6_cts.log)

$(TOP)/route.stamp: $(TOP)/6_cts.def flow/route.tcl flow/vt_recovery.tcl FORCE
	@$(STAMP)
$(TOP)/7_route.def: $(TOP)/route.stamp
	LEVEL=pol_tracker IN_DB=$(TOP)/6_cts.odb FLOW_SDC=$(TOP_SDC) \
	MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" CORNERS="SS FF" \
	SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) LAYER_ADJUSTMENTS="M6 0.05 M7 0.05" HOLD_MARGIN=10 HOLD_CELLS="$(HOLD_CELLS)" SETUP_MARGIN=0 VT_TARGET=$(VT_TARGET) VT_MARGIN=$(VT_MARGIN) THREADS=$(THREADS) \
	OUT_CONGESTION=$(TOP)/7_congestion.rpt OUT_DRC=$(TOP)/7_route_drc.rpt OUT_DB=$(TOP)/7_route.odb \
	OUT_DEF=$@ OUT_NETLIST=$(TOP)/7_route.v \
	$(call layout,flow/route.tcl,$(TOP)/7_route.log)

# the last hold misses and the clock groups' balance, mended on the routed database
# private, so that the tile and top stamps reached through this one keep their own content; inherited,
# the rounds made them differ from the tile build and rebuilt the tile behind its sign-off run
$(TOP)/eco.stamp: private STAMP_VARS += ROUNDS=$(TOP_ECO_ROUNDS) CHAINS=$(ECO_CHAIN_LENGTH) SLEW=$(ECO_SLEW_REPAIR)
$(TOP)/eco.stamp: $(TOP)/7_route.def flow/pol_tracker_eco.tcl flow/pol_tracker_clock_groups.tcl \
  flow/pol_tracker_clock_balance.tcl FORCE
	@$(STAMP)
$(TOP)/8_eco.def: $(TOP)/eco.stamp
	LEVEL=pol_tracker IN_DB=$(TOP)/7_route.odb FLOW_SDC=$(TOP_SDC) \
	MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" CORNERS="SS FF" \
	SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) HOLD_MARGIN=8 THREADS=$(THREADS) HOLD_CELLS="$(HOLD_CELLS)" ECO_ROUNDS=$(TOP_ECO_ROUNDS) ECO_CHAIN_LENGTH=$(ECO_CHAIN_LENGTH) ECO_SLEW_REPAIR=$(ECO_SLEW_REPAIR) \
	OUT_CONGESTION=$(TOP)/8_congestion.rpt OUT_DRC=$(TOP)/8_eco_drc.rpt OUT_DB=$(TOP)/8_eco.odb \
	OUT_DEF=$@ OUT_NETLIST=$(TOP)/8_eco.v \
	$(call layout,flow/pol_tracker_eco.tcl,$(TOP)/8_eco.log)

$(TOP)/final.def: $(TOP)/8_eco.def
	cp $< $@
	cp $(TOP)/8_eco.odb $(TOP)/final.odb
	cp $(TOP)/8_eco.spef $(TOP)/final.spef
	cp $(TOP)/8_eco.v $(TOP)/final.v
$(TOP)/final.gds: $(TOP)/final.def $(TILE)/final.gds flow/gds.sh
	flow/gds.sh pol_tracker $< $@ "$(TOP_MACRO_LEFS)" "$(TILE)/final.gds"

# failing endpoints of the placed levels, by pipeline stage and cause
PATH_SLACK ?= 0
$(TILE)/5_place_paths.tsv: $(TILE)/5_place.def flow/path_table.tcl
	LEVEL=lane_tile IN_DB=$(TILE)/5_place.odb FLOW_SDC=$(TILE_SDC) MACRO_LEFS= MACRO_LIBS= \
	SLACK_LIMIT=$(PATH_SLACK) OUT_TSV=$@ $(call layout,flow/path_table.tcl,$(TILE)/5_place_paths.log)
$(TOP)/5_place_paths.tsv: $(TOP)/5_place.def flow/path_table.tcl
	LEVEL=pol_tracker IN_DB=$(TOP)/5_place.odb FLOW_SDC=$(TOP_SDC) \
	MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	SLACK_LIMIT=$(PATH_SLACK) OUT_TSV=$@ $(call layout,flow/path_table.tcl,$(TOP)/5_place_paths.log)
path-table: $(TILE)/5_place_paths.tsv $(TOP)/5_place_paths.tsv
	$(PYTHON) scripts/path_table.py $(TILE)/5_place_paths.tsv --level lane_tile --failing-below $(PATH_SLACK)
	$(PYTHON) scripts/path_table.py $(TOP)/5_place_paths.tsv --level pol_tracker --failing-below $(PATH_SLACK)
.PHONY: path-table

top-synth: $(TOP)/synth/synth.v
top-cts: $(TOP)/6_cts.def
top-route: $(TOP)/7_route.def
top-eco: $(TOP)/8_eco.def
top-final: $(TOP)/final.def $(TOP)/final.gds
top: tile-views $(TOP)/5_place.def
top-groute: $(TOP)/6_groute.odb

# the placed top netlist against the rtl, tiles and register files as boxes
$(TOP)/equivalence.ok: $(TOP)/5_place.def $(TILE)/lane_tile_SS.lib $(MACRO_LIB) tools/equivalence.sh
	$(call equivalence,pol_tracker,$(TOP)/5_place.v,$(TOP)/synth/stages,$(TOP_RTL),$(MACRO_LIB) $(TILE)/lane_tile_SS.lib)
	touch $@
top-equivalence: $(TOP)/equivalence.ok
.PHONY: top-equivalence

# release 1.1: the tap-limit flag as a functional ECO on the routed 1.0 top. The released rtl, tb and
# model stay as they are; the patch is applied to a copy, and the tiles are reused unchanged.
ECO := $(BUILD)/eco1
ECO_PATCH := eco/tap_limit.patch
ECO_RTL := $(addprefix $(ECO)/src/,$(TOP_RTL))
$(ECO)/src.stamp: $(ECO_PATCH) $(TOP_RTL) $(filter-out tb/pending,$(wildcard tb/* model/*)) FORCE
	@$(STAMP)
$(ECO)/src/patched: $(ECO)/src.stamp
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp -r rtl tb model $(ECO)/src/
	patch -p1 -s -d $(ECO)/src < $(ECO_PATCH)
	touch $@
eco-src: $(ECO)/src/patched

$(ECO)/rtl.stamp: $(ECO)/src/patched $(ECO_RTL) $(TOP_SDC) tools/synth.tcl $(TILE)/lane_tile_SS.lib $(MACRO_LIB) FORCE
	@$(STAMP)
$(ECO)/synth/synth.v: $(ECO)/rtl.stamp
	$(call synthesize,pol_tracker,$(ECO)/synth,$(ECO_RTL),$(TOP_SDC),lane_tile,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),$(TOP_SYNTH_MARGIN))
eco-synth: $(ECO)/synth/synth.v

# the changed cones of the patched netlist as cells and connections on the routed 1.0 netlist; the
# registers that the RTL change alters are named, so a patch that finds others stops
ECO_REGISTERS := 'u_axi_regfile.flag_q[2]$$_SDFF_PP0_' 'u_axi_regfile.s_axi_rdata[2]$$_DFFE_PP_' \
  'u_axi_regfile.s_axi_rdata[8]$$_DFFE_PP_' 'u_axi_regfile.s_axi_rdata[9]$$_DFFE_PP_'
KIT_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_SLOW_LIBS := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_*)))
$(ECO)/patch.tsv: $(ECO)/synth/synth.v $(TOP)/final.def scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py --new $(ECO)/synth/synth.v --routed $(TOP)/final.v \
	  --lef $(KIT_LEFS) $(TOP_MACRO_LEFS) --lib $(KIT_SLOW_LIBS) --expect $(ECO_REGISTERS) --out $@ > $(ECO)/patch.log \
	  || (cat $(ECO)/patch.log; exit 1)
	cat $(ECO)/patch.log

# the patch placed and routed on the 1.0 database, every 1.0 cell locked
$(ECO)/layout.stamp: $(ECO)/patch.tsv $(TOP)/final.def flow/pol_tracker_eco1.tcl flow/setup.tcl FORCE
	@$(STAMP)
$(ECO)/final.def: $(ECO)/layout.stamp
	LEVEL=pol_tracker IN_DB=$(TOP)/final.odb FLOW_SDC=$(TOP_SDC) ECO_PATCH=$(ECO)/patch.tsv \
	MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" CORNERS="SS FF" \
	SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) SETUP_MARGIN=25 HOLD_MARGIN=8 ISOLATE_BELOW=40 THREADS=$(THREADS) \
	OUT_CONGESTION=$(ECO)/congestion.rpt OUT_DRC=$(ECO)/route_drc.rpt OUT_DB=$(ECO)/final.odb \
	OUT_DEF=$@ OUT_NETLIST=$(ECO)/final.v \
	$(call layout,flow/pol_tracker_eco1.tcl,$(ECO)/eco.log)
$(ECO)/final.gds: $(ECO)/final.def $(TILE)/final.gds flow/gds.sh
	flow/gds.sh pol_tracker $< $@ "$(TOP_MACRO_LEFS)" "$(TILE)/final.gds"
eco-final: $(ECO)/final.def $(ECO)/final.gds

# cell counts by unit, each unit synthesized alone at the level's clock
TILE_UNITS := tap_filter error_unit gradient_unit
TOP_UNITS := input_feeder delay_line gradient_reduce axi_regfile reset_control
$(BUILD)/units/lane_tile/%/synth.v: $(TILE_RTL)
	$(call synthesize,$*,$(BUILD)/units/lane_tile/$*,$(TILE_RTL),$(TILE_SDC),,,)
$(BUILD)/units/pol_tracker/%/synth.v: $(TOP_RTL) $(TILE)/lane_tile_SS.lib $(MACRO_LIB)
	$(call synthesize,$*,$(BUILD)/units/pol_tracker/$*,$(TOP_RTL),$(TOP_SDC),lane_tile,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS))
unit-counts: $(foreach unit,$(TILE_UNITS),$(BUILD)/units/lane_tile/$(unit)/synth.v) \
  $(foreach unit,$(TOP_UNITS),$(BUILD)/units/pol_tracker/$(unit)/synth.v)
	$(PYTHON) scripts/unit_counts.py $(BUILD)/units $(TILE_UNITS) -- $(TOP_UNITS)

bench-four-state:
	$(call bench_four_state,$(BUILD)/four_state,designs/pol_tracker$(GRADE).json,$(EXTRA_BENCH_RUNS))
eco-bench-four-state: $(ECO)/src/patched
	$(call bench_four_state,$(ECO)/four_state,designs/pol_tracker_eco1.json)

# flat timing of the whole hierarchy in each mode and corner, and the clock spread over all registers
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
$(BUILD)/flat/%.summary: $(TOP)/final.def $(TILE)/final.def flow/flat_timing.tcl $(MACRO_LIB) $(TOP_SDC) $(TOP_SHIFT_SDC)
	mkdir -p $(BUILD)/flat
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) GRADE=$(TOP_SDC_GRADE) OUT_DIR=$(BUILD)/flat MACRO_LIB=$(MACRO_LIB) \
	TOP_NETLIST=$(TOP)/final.v TOP_SPEF=$(TOP)/final.spef TILE_NETLIST=$(TILE)/final.v TILE_SPEF=$(TILE)/final.spef \
	$(call layout,flow/flat_timing.tcl,$(BUILD)/flat/$*.log)
flat-timing: $(foreach run,$(FLAT_RUNS),$(BUILD)/flat/$(run).summary)
	$(PYTHON) scripts/flat_slack.py $(BUILD)/flat/summary.txt --setup-min $(FLAT_SETUP_MIN) --hold-min $(FLAT_HOLD_MIN)
	$(PYTHON) scripts/clock_spread.py $(BUILD)/flat/*.clock_latency.tsv $(if $(CLOCK_INSERTION_LIMIT),--max-insertion $(CLOCK_INSERTION_LIMIT))

# hand-off views of the block for the DSP top, built in build/views from the routed layouts
# views-update copies the small ones into views/, where they are committed
VIEWS := $(BUILD)/views
VIEW_RUNS := func_SS func_FF shift_SS shift_FF
TILE_VIEWS := lane_tile.lef lane_tile_SS.lib lane_tile_TT.lib lane_tile_FF.lib
TOP_VIEWS := pol_tracker.lef $(foreach run,$(VIEW_RUNS),pol_tracker_$(run).lib) pol_tracker_func.sdc pol_tracker_shift.sdc \
  pol_tracker_pins.csv
BUILT_VIEWS := pol_tracker.gds pol_tracker.v pol_tracker.spef lane_tile.spef pol_tracker.limits.toml
SPARE_VIEWS := $(if $(SPARE_SHARE),lane_tile_spares.csv pol_tracker_spares.csv)
.PHONY: views views-update views-check views-check-lef views-check-liberty views-check-drop-in

$(VIEWS)/pol_tracker.lef: $(TOP)/final.def flow/views_lef.tcl signoff/pol_tracker$(GRADE).toml
	mkdir -p $(VIEWS)/work
	LEVEL=pol_tracker IN_DB=$(TOP)/final.odb MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) POWER_SOURCES=signoff/pol_tracker$(GRADE).toml OUT_LEF=$@ \
	$(call layout,flow/views_lef.tcl,$(VIEWS)/work/pol_tracker_lef.log)

# one session for each mode and corner, on the tile's own timing models
$(VIEWS)/pol_tracker_%.lib: $(TOP)/final.def $(TILE)/lane_tile_SS.lib $(TILE)/lane_tile_FF.lib flow/views_liberty.tcl \
  flow/setup.tcl $(TOP_SDC) $(TOP_SHIFT_SDC)
	mkdir -p $(VIEWS)/work
	LEVEL=pol_tracker MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) IN_DB=$(TOP)/final.odb \
	FLOW_SDC=constraints/pol_tracker$(TOP_SDC_GRADE)_$(word 1,$(subst _, ,$*)).sdc PARASITICS=$(TOP)/final.spef \
	MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" OUT_LIB=$@ \
	$(call layout,flow/views_liberty.tcl,$(VIEWS)/work/pol_tracker_$*.log)

# port budgets at the pins take the block's mean clock insertion from the flat timing of each corner
$(VIEWS)/pol_tracker_%.sdc: constraints/pol_tracker$(TOP_SDC_GRADE)_%.sdc scripts/owner_sdc.py $(BUILD)/flat/%_SS.summary $(BUILD)/flat/%_FF.summary
	mkdir -p $(VIEWS)
	$(PYTHON) scripts/owner_sdc.py $< $(BUILD)/flat/$*_SS.clock_latency.tsv $(BUILD)/flat/$*_FF.clock_latency.tsv --out $@

$(VIEWS)/pol_tracker_pins.csv: $(TOP)/final.def scripts/pin_order.py
	mkdir -p $(VIEWS)
	$(PYTHON) scripts/pin_order.py $< --out $@

# the tile's views as the top's flow reads them, under a first line that names their generator
$(VIEWS)/lane_tile.lef: $(TILE)/lane_tile.lef
	mkdir -p $(VIEWS)
	(echo "# generated by flow/abstract.tcl from the routed lane_tile (make tile-views)"; \
	sed '/^# generated-by:/d' $<) > $@
$(VIEWS)/lane_tile_%.lib: $(TILE)/lane_tile_%.lib
	mkdir -p $(VIEWS)
	(echo "/* generated by flow/abstract.tcl from the routed lane_tile, func mode at $* (make tile-views) */"; \
	sed '/^[[:space:]]*\/\*.*\*\/[[:space:]]*$$/d' $<) > $@

$(VIEWS)/pol_tracker.gds: $(TOP)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/pol_tracker.v: $(TOP)/final.def $(TILE)/final.def
	mkdir -p $(VIEWS)
	cat $(TILE)/final.v $(TOP)/final.v > $@
# the kit has one set of extraction rules, so one parasitics file of each level serves the slow and fast corners
$(VIEWS)/pol_tracker.spef: $(TOP)/final.def
	mkdir -p $(VIEWS)
	cp $(TOP)/final.spef $@
$(VIEWS)/lane_tile.spef: $(TILE)/final.def
	mkdir -p $(VIEWS)
	cp $(TILE)/final.spef $@
$(VIEWS)/pol_tracker.limits.toml: signoff/pol_tracker$(GRADE).limits.toml
	mkdir -p $(VIEWS)
	cp $< $@

# the spare map of each level, for metal-only changes: every spare with its cell, place and group
SPARE_LEFS := $(TILE)/lane_tile.lef $(MACRO_LEF)
$(VIEWS)/lane_tile_spares.csv: $(TILE)/final.def scripts/check_spares.py flow/spare_group.csv
	mkdir -p $(VIEWS)
	$(PYTHON) scripts/check_spares.py $< --routed --map $@.new
	(echo "# generated by scripts/check_spares.py from the routed lane_tile (make spare-views)"; cat $@.new) > $@
	rm $@.new
$(VIEWS)/pol_tracker_spares.csv: $(TOP)/final.def scripts/check_spares.py flow/spare_group.csv
	mkdir -p $(VIEWS)
	$(PYTHON) scripts/check_spares.py $< --lef $(SPARE_LEFS) --routed --map $@.new
	(echo "# generated by scripts/check_spares.py from the routed pol_tracker (make spare-views)"; cat $@.new) > $@
	rm $@.new
spare-check:
	$(PYTHON) scripts/check_spares.py $(TILE)/5_place.def
	$(PYTHON) scripts/check_spares.py $(TOP)/5_place.def --lef $(SPARE_LEFS)
spare-check-final: $(VIEWS)/lane_tile_spares.csv $(VIEWS)/pol_tracker_spares.csv
.PHONY: spare-check spare-check-final

views: $(foreach view,$(TOP_VIEWS) $(TILE_VIEWS) $(BUILT_VIEWS) $(SPARE_VIEWS),$(VIEWS)/$(view))

# a grade's views go to a folder of their own, but for the top's LEF and pin order, which are those of 1.0
COMMITTED_VIEWS := views
UPDATED_VIEWS := $(TOP_VIEWS) $(TILE_VIEWS)
ifeq ($(GRADE),_1200)
COMMITTED_VIEWS := views/g1200
UPDATED_VIEWS := $(filter-out pol_tracker.lef pol_tracker_pins.csv,$(TOP_VIEWS)) $(TILE_VIEWS)
endif
ifeq ($(GRADE),_1200_spare)
COMMITTED_VIEWS := views/g1200_spare
UPDATED_VIEWS := $(filter-out pol_tracker.lef pol_tracker_pins.csv,$(TOP_VIEWS)) $(TILE_VIEWS) $(SPARE_VIEWS)
endif
ifeq ($(GRADE),_1200_lp)
COMMITTED_VIEWS := views/g1200_lp
UPDATED_VIEWS := $(filter-out pol_tracker.lef pol_tracker_pins.csv,$(TOP_VIEWS)) $(TILE_VIEWS) $(SPARE_VIEWS)
endif
views-update: views
	mkdir -p $(COMMITTED_VIEWS)
	cp $(foreach view,$(UPDATED_VIEWS),$(VIEWS)/$(view)) $(COMMITTED_VIEWS)/

views-check: views-check-lef views-check-liberty views-check-drop-in
# every grade of the top keeps the outline, pins and pin order of 1.0
views-check-drop-in: $(VIEWS)/pol_tracker.lef $(VIEWS)/pol_tracker_pins.csv
	cmp $(VIEWS)/pol_tracker.lef views/pol_tracker.lef
	cmp $(VIEWS)/pol_tracker_pins.csv views/pol_tracker_pins.csv
views-check-lef: $(VIEWS)/pol_tracker.lef $(VIEWS)/lane_tile.lef
	status=0; \
	$(PYTHON) scripts/check_views.py lef $(VIEWS)/lane_tile.lef $(TILE)/final.def --sources signoff/lane_tile$(GRADE).toml || status=1; \
	$(PYTHON) scripts/check_views.py lef $(VIEWS)/pol_tracker.lef $(TOP)/final.def --sources signoff/pol_tracker$(GRADE).toml || status=1; \
	exit $$status
# every port of every model, against the flat timing and the cuts of its own mode
views-check-liberty: $(foreach run,$(VIEW_RUNS),$(VIEWS)/pol_tracker_$(run).lib $(BUILD)/flat/$(run).summary)
	status=0; \
	$(foreach run,$(VIEW_RUNS),$(PYTHON) scripts/check_views.py liberty $(VIEWS)/pol_tracker_$(run).lib \
	  $(BUILD)/flat/$(run).ports.tsv --sdc constraints/pol_tracker$(TOP_SDC_GRADE)_$(word 1,$(subst _, ,$(run))).sdc \
	  --title "$(subst _, ,$(run))" --interfaces core_in core_out axi_in axi_out scan_in scan_out || status=1;) \
	exit $$status

# routed netlists of both levels against the rtl
$(TILE)/equivalence_final.ok: $(TILE)/final.def tools/equivalence.sh
	$(call equivalence,lane_tile,$(TILE)/final.v,$(TILE)/synth/stages,$(TILE_RTL))
	touch $@
$(TOP)/equivalence_final.ok: $(TOP)/final.def $(TILE)/lane_tile_SS.lib $(MACRO_LIB) tools/equivalence.sh
	$(call equivalence,pol_tracker,$(TOP)/final.v,$(TOP)/synth/stages,$(TOP_RTL),$(MACRO_LIB) $(TILE)/lane_tile_SS.lib)
	touch $@
equivalence-tile-final: $(TILE)/equivalence_final.ok
equivalence-top-final: $(TOP)/equivalence_final.ok

# release 1.1 against the patched rtl, with the stages of both syntheses as hints
$(ECO)/equivalence_final.ok: $(ECO)/final.def $(ECO)/synth/synth.v $(TILE)/lane_tile_SS.lib $(MACRO_LIB) tools/equivalence.sh
	$(call equivalence,pol_tracker,$(ECO)/final.v,$(ECO)/synth/stages $(TOP)/synth/stages,$(ECO_RTL),$(MACRO_LIB) $(TILE)/lane_tile_SS.lib)
	touch $@
equivalence-eco1: $(ECO)/equivalence_final.ok
.PHONY: equivalence-tile-final equivalence-top-final equivalence-eco1

# release 1.1: flat timing and hand-off views from the ECO's database, built in build/eco1/views; the
# LEF and pin order must equal those of 1.0, and views-eco1-update copies the small ones to views/eco1
ECO_VIEWS := $(ECO)/views
ECO_FLAT := $(ECO)/flat
$(ECO_FLAT)/%.summary: $(ECO)/final.def $(TILE)/final.def flow/flat_timing.tcl $(MACRO_LIB)
	mkdir -p $(ECO_FLAT)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) GRADE= OUT_DIR=$(ECO_FLAT) MACRO_LIB=$(MACRO_LIB) \
	TOP_NETLIST=$(ECO)/final.v TOP_SPEF=$(ECO)/final.spef TILE_NETLIST=$(TILE)/final.v TILE_SPEF=$(TILE)/final.spef \
	$(call layout,flow/flat_timing.tcl,$(ECO_FLAT)/$*.log)
eco-flat-timing: $(foreach run,$(FLAT_RUNS),$(ECO_FLAT)/$(run).summary)
	$(PYTHON) scripts/flat_slack.py $(ECO_FLAT)/summary.txt
	$(PYTHON) scripts/clock_spread.py $(ECO_FLAT)/*.clock_latency.tsv

$(ECO_VIEWS)/pol_tracker.lef: $(ECO)/final.def flow/views_lef.tcl signoff/pol_tracker_eco1.toml
	mkdir -p $(ECO_VIEWS)/work
	LEVEL=pol_tracker IN_DB=$(ECO)/final.odb MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) POWER_SOURCES=signoff/pol_tracker_eco1.toml OUT_LEF=$@ \
	$(call layout,flow/views_lef.tcl,$(ECO_VIEWS)/work/pol_tracker_lef.log)
$(ECO_VIEWS)/pol_tracker_%.lib: $(ECO)/final.def $(TILE)/lane_tile_SS.lib $(TILE)/lane_tile_FF.lib flow/views_liberty.tcl \
  flow/setup.tcl $(TOP_SDC) $(TOP_SHIFT_SDC)
	mkdir -p $(ECO_VIEWS)/work
	LEVEL=pol_tracker MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) IN_DB=$(ECO)/final.odb \
	FLOW_SDC=constraints/pol_tracker$(TOP_SDC_GRADE)_$(word 1,$(subst _, ,$*)).sdc PARASITICS=$(ECO)/final.spef \
	MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" OUT_LIB=$@ \
	$(call layout,flow/views_liberty.tcl,$(ECO_VIEWS)/work/pol_tracker_$*.log)
$(ECO_VIEWS)/pol_tracker_%.sdc: constraints/pol_tracker$(TOP_SDC_GRADE)_%.sdc scripts/owner_sdc.py $(ECO_FLAT)/%_SS.summary $(ECO_FLAT)/%_FF.summary
	mkdir -p $(ECO_VIEWS)
	$(PYTHON) scripts/owner_sdc.py $< $(ECO_FLAT)/$*_SS.clock_latency.tsv $(ECO_FLAT)/$*_FF.clock_latency.tsv --out $@
$(ECO_VIEWS)/pol_tracker_pins.csv: $(ECO)/final.def scripts/pin_order.py
	mkdir -p $(ECO_VIEWS)
	$(PYTHON) scripts/pin_order.py $< --out $@
$(ECO_VIEWS)/pol_tracker.gds: $(ECO)/final.gds
	mkdir -p $(ECO_VIEWS)
	cp $< $@
$(ECO_VIEWS)/pol_tracker.v: $(ECO)/final.def $(TILE)/final.def
	mkdir -p $(ECO_VIEWS)
	cat $(TILE)/final.v $(ECO)/final.v > $@
$(ECO_VIEWS)/pol_tracker.spef: $(ECO)/final.def
	mkdir -p $(ECO_VIEWS)
	cp $(ECO)/final.spef $@
$(ECO_VIEWS)/lane_tile.spef: $(TILE)/final.def
	mkdir -p $(ECO_VIEWS)
	cp $(TILE)/final.spef $@
$(ECO_VIEWS)/pol_tracker.limits.toml: signoff/pol_tracker$(GRADE).limits.toml
	mkdir -p $(ECO_VIEWS)
	cp $< $@
ECO_COMMITTED_VIEWS := $(foreach run,$(VIEW_RUNS),pol_tracker_$(run).lib) pol_tracker_func.sdc pol_tracker_shift.sdc
eco-views: $(foreach view,$(TOP_VIEWS) $(BUILT_VIEWS),$(ECO_VIEWS)/$(view))
eco-views-update: eco-views
	mkdir -p views/eco1
	cp $(foreach view,$(ECO_COMMITTED_VIEWS),$(ECO_VIEWS)/$(view)) views/eco1/

# the 1.1 views against the ECO's layout and flat timing, with the LEF and pin order of 1.0
eco-views-check: $(ECO_VIEWS)/pol_tracker.lef $(ECO_VIEWS)/pol_tracker_pins.csv $(VIEWS)/pol_tracker.lef \
  $(VIEWS)/pol_tracker_pins.csv $(foreach run,$(VIEW_RUNS),$(ECO_VIEWS)/pol_tracker_$(run).lib $(ECO_FLAT)/$(run).summary)
	status=0; \
	cmp $(ECO_VIEWS)/pol_tracker.lef $(VIEWS)/pol_tracker.lef || status=1; \
	cmp $(ECO_VIEWS)/pol_tracker_pins.csv $(VIEWS)/pol_tracker_pins.csv || status=1; \
	$(PYTHON) scripts/check_views.py lef $(ECO_VIEWS)/pol_tracker.lef $(ECO)/final.def --sources signoff/pol_tracker_eco1.toml || status=1; \
	$(foreach run,$(VIEW_RUNS),$(PYTHON) scripts/check_views.py liberty $(ECO_VIEWS)/pol_tracker_$(run).lib \
	  $(ECO_FLAT)/$(run).ports.tsv --sdc constraints/pol_tracker$(TOP_SDC_GRADE)_$(word 1,$(subst _, ,$(run))).sdc \
	  --title "1.1 $(subst _, ,$(run))" --interfaces core_in core_out axi_in axi_out scan_in scan_out || status=1;) \
	exit $$status
.PHONY: eco-flat-timing eco-views eco-views-update eco-views-check

# the centre of the 1.1 top with the ECO's cells highlighted, signal wires hidden
runs/pictures/pol_tracker_eco1_centre.png: $(ECO)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen IN_DEF=$< MACRO_LEFS="$(TOP_MACRO_LEFS)" SHOW_POWER=0 SHOW_SIGNALS=0 RESOLUTION=0.06 \
	HIGHLIGHT="eco1_*" AREA="255 15 305 75" OUT_PNG=$@ openroad -gui -no_splash -exit flow/picture.tcl > $(ECO)/picture.log 2>&1
eco-picture: runs/pictures/pol_tracker_eco1_centre.png

# release 2.0, the 1200 MHz grade of 1.1: both levels built anew under build/g1200 by the same rules, from
# a copy of the released sources with the 1.1 patch and the grade's own, and with the grade's constraints
GRADE_BUILD := build/g1200
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_PATCHES := $(ECO_PATCH) $(wildcard eco/grade_1200.patch)
$(GRADE_BUILD)/src.stamp: private STAMP_VARS = $(GRADE_PATCHES)
$(GRADE_BUILD)/src.stamp: $(GRADE_PATCHES) $(filter-out tb/pending,$(wildcard rtl/* tb/* model/*)) FORCE
	@$(STAMP)
$(GRADE_SRC)/patched: $(GRADE_BUILD)/src.stamp
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb model $(GRADE_SRC)/
	for file in $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE_SRC) < $$file || exit 1; done
	touch $@
# release 2.1, the grade with spare cells: the 2.0 sources, built under build/g1200_spare
SPARE_BUILD := build/g1200_spare
spare-%: $(GRADE_SRC)/patched
	$(MAKE) BUILD=$(SPARE_BUILD) GRADE=_1200_spare RTL_DIR=$(GRADE_SRC)/rtl $*
grade-src: $(GRADE_SRC)/patched

# release 2.2, the limit hold as a metal-only change on the routed 2.1 top: the 2.1 sources with the
# release's own patch, synthesized for the equivalence check and the change list alone; the layout
# takes only the spare cells that the 2.1 top already holds
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(GRADE_PATCHES) eco/limit_hold.patch
$(ECO2)/src.stamp: private STAMP_VARS = $(ECO2_PATCHES)
$(ECO2)/src.stamp: $(ECO2_PATCHES) $(filter-out tb/pending,$(wildcard rtl/* tb/* model/*)) FORCE
	@$(STAMP)
$(ECO2_SRC)/patched: $(ECO2)/src.stamp
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	for file in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) < $$file || exit 1; done
	touch $@
eco2-src: $(ECO2_SRC)/patched
eco2-%: $(GRADE_SRC)/patched $(ECO2_SRC)/patched
	$(MAKE) BUILD=$(SPARE_BUILD) GRADE=_1200_spare RTL_DIR=$(GRADE_SRC)/rtl eco2stage-$*
.PHONY: eco2-src

ECO2_RTL := $(patsubst $(RTL_DIR)/%,$(ECO2_SRC)/rtl/%,$(TOP_RTL))
$(ECO2)/rtl.stamp: $(ECO2_SRC)/patched $(ECO2_RTL) $(TOP_SDC) tools/synth.tcl $(TILE)/lane_tile_SS.lib $(MACRO_LIB) FORCE
	@$(STAMP)
$(ECO2)/synth/synth.v: $(ECO2)/rtl.stamp
	$(call synthesize,pol_tracker,$(ECO2)/synth,$(ECO2_RTL),$(TOP_SDC),lane_tile,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),$(TOP_SYNTH_MARGIN))
eco2stage-synth: $(ECO2)/synth/synth.v

# the gate-level change: registers whose next state the patch alters, the nets that carry the functions
# it needs and the cut that takes the fewest spares, each spare the nearest unused one of the 2.1 map
ECO2_REGISTERS := 'u_axi_regfile.limit_hold_q$$_DFF_P_' $(foreach copy,0 1 2 3 4 5 6 7,'u_axi_regfile.adapt[$(copy)]$$_DFF_P_') \
  'u_axi_regfile.s_axi_rdata[3]$$_DFFE_PP_' 'u_axi_regfile.s_axi_rdata[8]$$_DFFE_PP_'
$(ECO2)/change.tsv: $(ECO2)/synth/synth.v $(TOP)/final.def $(VIEWS)/pol_tracker_spares.csv scripts/eco_spares.py scripts/eco_patch.py
	$(PYTHON) scripts/eco_spares.py --new $(ECO2)/synth/synth.v --routed $(TOP)/final.v --def $(TOP)/final.def \
	  --spares $(VIEWS)/pol_tracker_spares.csv --lef $(KIT_LEFS) $(TOP_MACRO_LEFS) --lib $(KIT_SLOW_LIBS) \
	  --expect $(ECO2_REGISTERS) --out $@ --list $(ECO2)/change.csv > $(ECO2)/change.log || (cat $(ECO2)/change.log; exit 1)
	cat $(ECO2)/change.log
eco2stage-change: $(ECO2)/change.tsv

# the change in the metal layers of the routed 2.1 top; no cell is added, removed or moved
$(ECO2)/layout.stamp: $(ECO2)/change.tsv $(TOP)/final.def flow/pol_tracker_eco2.tcl flow/setup.tcl FORCE
	@$(STAMP)
$(ECO2)/final.def: $(ECO2)/layout.stamp
	LEVEL=pol_tracker IN_DB=$(TOP)/final.odb FLOW_SDC=$(TOP_SDC) ECO_CHANGE=$(ECO2)/change.tsv \
	MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" CORNERS="SS FF" \
	SIGNAL_LAYERS=$(ECO2_SIGNAL_LAYERS) THREADS=$(THREADS) \
	OUT_CONGESTION=$(ECO2)/congestion.rpt OUT_DRC=$(ECO2)/route_drc.rpt OUT_DB=$(ECO2)/final.odb \
	OUT_DEF=$@ OUT_NETLIST=$(ECO2)/final.v \
	$(call layout,flow/pol_tracker_eco2.tcl,$(ECO2)/eco.log)
$(ECO2)/final.gds: $(ECO2)/final.def $(TILE)/final.gds flow/gds.sh
	flow/gds.sh pol_tracker $< $@ "$(TOP_MACRO_LEFS)" "$(TILE)/final.gds"
eco2stage-final: $(ECO2)/final.def $(ECO2)/final.gds

# the routed 2.2 netlist against the patched rtl, with the stages of both syntheses as hints
$(ECO2)/equivalence_final.ok: $(ECO2)/final.def $(ECO2)/synth/synth.v $(TILE)/lane_tile_SS.lib $(MACRO_LIB) tools/equivalence.sh
	$(call equivalence,pol_tracker,$(ECO2)/final.v,$(ECO2)/synth/stages $(TOP)/synth/stages,$(ECO2_RTL),$(MACRO_LIB) $(TILE)/lane_tile_SS.lib)
	touch $@
eco2stage-equivalence: $(ECO2)/equivalence_final.ok

# flat timing and hand-off views of 2.2, built in build/eco2/views from the changed database and the
# 2.1 tile; views-update copies the small ones to views/eco2
ECO2_VIEWS := $(ECO2)/views
ECO2_FLAT := $(ECO2)/flat
$(ECO2_FLAT)/%.summary: $(ECO2)/final.def $(TILE)/final.def flow/flat_timing.tcl $(MACRO_LIB) $(TOP_SDC) $(TOP_SHIFT_SDC)
	mkdir -p $(ECO2_FLAT)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) GRADE=$(TOP_SDC_GRADE) OUT_DIR=$(ECO2_FLAT) MACRO_LIB=$(MACRO_LIB) \
	TOP_NETLIST=$(ECO2)/final.v TOP_SPEF=$(ECO2)/final.spef TILE_NETLIST=$(TILE)/final.v TILE_SPEF=$(TILE)/final.spef \
	$(call layout,flow/flat_timing.tcl,$(ECO2_FLAT)/$*.log)
eco2stage-flat-timing: $(foreach run,$(FLAT_RUNS),$(ECO2_FLAT)/$(run).summary)
	$(PYTHON) scripts/flat_slack.py $(ECO2_FLAT)/summary.txt
	$(PYTHON) scripts/clock_spread.py $(ECO2_FLAT)/*.clock_latency.tsv

$(ECO2_VIEWS)/pol_tracker.lef: $(ECO2)/final.def flow/views_lef.tcl signoff/pol_tracker_1200_eco2.toml
	mkdir -p $(ECO2_VIEWS)/work
	LEVEL=pol_tracker IN_DB=$(ECO2)/final.odb MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) POWER_SOURCES=signoff/pol_tracker_1200_eco2.toml OUT_LEF=$@ \
	$(call layout,flow/views_lef.tcl,$(ECO2_VIEWS)/work/pol_tracker_lef.log)
$(ECO2_VIEWS)/pol_tracker_%.lib: $(ECO2)/final.def $(TILE)/lane_tile_SS.lib $(TILE)/lane_tile_FF.lib flow/views_liberty.tcl \
  flow/setup.tcl $(TOP_SDC) $(TOP_SHIFT_SDC)
	mkdir -p $(ECO2_VIEWS)/work
	LEVEL=pol_tracker MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) IN_DB=$(ECO2)/final.odb \
	FLOW_SDC=constraints/pol_tracker$(TOP_SDC_GRADE)_$(word 1,$(subst _, ,$*)).sdc PARASITICS=$(ECO2)/final.spef \
	MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" OUT_LIB=$@ \
	$(call layout,flow/views_liberty.tcl,$(ECO2_VIEWS)/work/pol_tracker_$*.log)
$(ECO2_VIEWS)/pol_tracker_%.sdc: constraints/pol_tracker$(TOP_SDC_GRADE)_%.sdc scripts/owner_sdc.py $(ECO2_FLAT)/%_SS.summary $(ECO2_FLAT)/%_FF.summary
	mkdir -p $(ECO2_VIEWS)
	$(PYTHON) scripts/owner_sdc.py $< $(ECO2_FLAT)/$*_SS.clock_latency.tsv $(ECO2_FLAT)/$*_FF.clock_latency.tsv --out $@
$(ECO2_VIEWS)/pol_tracker_pins.csv: $(ECO2)/final.def scripts/pin_order.py
	mkdir -p $(ECO2_VIEWS)
	$(PYTHON) scripts/pin_order.py $< --out $@
$(ECO2_VIEWS)/pol_tracker.gds: $(ECO2)/final.gds
	mkdir -p $(ECO2_VIEWS)
	cp $< $@
$(ECO2_VIEWS)/pol_tracker.v: $(ECO2)/final.def $(TILE)/final.def
	mkdir -p $(ECO2_VIEWS)
	cat $(TILE)/final.v $(ECO2)/final.v > $@
$(ECO2_VIEWS)/pol_tracker.spef: $(ECO2)/final.def
	mkdir -p $(ECO2_VIEWS)
	cp $(ECO2)/final.spef $@
$(ECO2_VIEWS)/lane_tile.spef: $(TILE)/final.def
	mkdir -p $(ECO2_VIEWS)
	cp $(TILE)/final.spef $@
$(ECO2_VIEWS)/pol_tracker.limits.toml: signoff/pol_tracker$(GRADE).limits.toml
	mkdir -p $(ECO2_VIEWS)
	cp $< $@
# the spares left after the change, each held to every 2.1 rule, and the change list
$(ECO2_VIEWS)/pol_tracker_spares.csv: $(ECO2)/final.def $(ECO2)/change.tsv scripts/check_spares.py flow/spare_group.csv
	mkdir -p $(ECO2_VIEWS)
	$(PYTHON) scripts/check_spares.py $< --lef $(SPARE_LEFS) --routed --used $(ECO2)/change.tsv --map $@.new
	(echo "# generated by scripts/check_spares.py from the routed 2.2 pol_tracker (make eco2-views)"; cat $@.new) > $@
	rm $@.new
$(ECO2_VIEWS)/pol_tracker_change.csv: $(ECO2)/change.tsv
	mkdir -p $(ECO2_VIEWS)
	(echo "# generated by scripts/eco_spares.py from the patched synthesis and the routed 2.1 top (make eco2-views)"; \
	  cat $(ECO2)/change.csv) > $@
# the layers of the 2.2 GDS that differ from 2.1's: the masks that the change needs
$(ECO2_VIEWS)/pol_tracker_masks.txt: $(ECO2)/final.gds $(TOP)/final.gds scripts/gds_layers.py
	mkdir -p $(ECO2_VIEWS)
	$(PYTHON) scripts/gds_layers.py $(TOP)/final.gds $(ECO2)/final.gds --names $(PLATFORM_DIR)/KLayout/asap7.lyp --out $@
ECO2_COMMITTED_VIEWS := $(foreach run,$(VIEW_RUNS),pol_tracker_$(run).lib) pol_tracker_func.sdc pol_tracker_shift.sdc \
  pol_tracker_spares.csv pol_tracker_change.csv pol_tracker_masks.txt
ECO2_ALL_VIEWS := $(TOP_VIEWS) $(BUILT_VIEWS) pol_tracker_spares.csv pol_tracker_change.csv pol_tracker_masks.txt
eco2stage-views: $(foreach view,$(ECO2_ALL_VIEWS),$(ECO2_VIEWS)/$(view))
eco2stage-views-update: eco2stage-views
	mkdir -p views/eco2
	cp $(foreach view,$(ECO2_COMMITTED_VIEWS),$(ECO2_VIEWS)/$(view)) views/eco2/
# the 2.2 views against the changed layout and flat timing, with the LEF and pin order of 1.0
eco2stage-views-check: $(ECO2_VIEWS)/pol_tracker.lef $(ECO2_VIEWS)/pol_tracker_pins.csv \
  $(foreach run,$(VIEW_RUNS),$(ECO2_VIEWS)/pol_tracker_$(run).lib $(ECO2_FLAT)/$(run).summary)
	status=0; \
	cmp $(ECO2_VIEWS)/pol_tracker.lef views/pol_tracker.lef || status=1; \
	cmp $(ECO2_VIEWS)/pol_tracker_pins.csv views/pol_tracker_pins.csv || status=1; \
	$(PYTHON) scripts/check_views.py lef $(ECO2_VIEWS)/pol_tracker.lef $(ECO2)/final.def --sources signoff/pol_tracker_1200_eco2.toml || status=1; \
	$(foreach run,$(VIEW_RUNS),$(PYTHON) scripts/check_views.py liberty $(ECO2_VIEWS)/pol_tracker_$(run).lib \
	  $(ECO2_FLAT)/$(run).ports.tsv --sdc constraints/pol_tracker$(TOP_SDC_GRADE)_$(word 1,$(subst _, ,$(run))).sdc \
	  --title "2.2 $(subst _, ,$(run))" --interfaces core_in core_out axi_in axi_out scan_in scan_out || status=1;) \
	exit $$status

# the centre of the 2.2 top with the spares that the change uses highlighted, outlined and labelled with
# their names, signal wires hidden
runs/pictures/pol_tracker_eco2_centre.png: $(ECO2)/final.def $(ECO2)/change.tsv flow/picture.tcl scripts/outline_cells.py
	spares="$$(awk -F'\t' '$$1 == "use" {printf "%s ", $$2}' $(ECO2)/change.tsv)"; \
	QT_QPA_PLATFORM=offscreen IN_DEF=$< MACRO_LEFS="$(TOP_MACRO_LEFS)" SHOW_POWER=0 SHOW_SIGNALS=0 RESOLUTION=0.08 \
	HIGHLIGHT="$$spares" OUTLINE="$$spares" OUTLINE_MARGIN=1.5 OUTLINE_BOXES=$(ECO2)/picture_boxes.txt AREA="255 15 305 75" \
	OUT_PNG=$(ECO2)/picture_plain.png openroad -gui -no_splash -exit flow/picture.tcl > $(ECO2)/picture.log 2>&1
	$(PYTHON) scripts/outline_cells.py $(ECO2)/picture_plain.png $(ECO2)/picture_boxes.txt $@
eco2stage-picture: runs/pictures/pol_tracker_eco2_centre.png

# the 2.2 bench in four-state logic, and the spare check on the changed layout with the spares it used
eco2stage-bench-four-state:
	$(call bench_four_state,$(ECO2)/four_state,designs/pol_tracker_1200_eco2.json)
eco2stage-spare-check: $(ECO2_VIEWS)/pol_tracker_spares.csv
.PHONY: eco2stage-bench-four-state eco2stage-spare-check eco2stage-views eco2stage-views-update eco2stage-views-check
grade-%: $(GRADE_SRC)/patched
	$(MAKE) BUILD=$(GRADE_BUILD) GRADE=_1200 RTL_DIR=$(GRADE_SRC)/rtl $*
.PHONY: grade-src

# release 2.3, a new base of the grade for power: the 2.2 sources with the release's own patch, both
# levels built anew under build/g1200_lp
LP_BUILD := build/g1200_lp
LP_SRC := $(LP_BUILD)/src
LP_PATCHES := $(ECO2_PATCHES) eco/low_power.patch eco/tap_gate.patch eco/step_rounding.patch
$(LP_BUILD)/src.stamp: private STAMP_VARS = $(LP_PATCHES)
$(LP_BUILD)/src.stamp: $(LP_PATCHES) $(filter-out tb/pending,$(wildcard rtl/* tb/* model/*)) FORCE
	@$(STAMP)
$(LP_SRC)/patched: $(LP_BUILD)/src.stamp
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl tb model $(LP_SRC)/
	for file in $(LP_PATCHES); do patch -p1 -s -d $(LP_SRC) < $$file || exit 1; done
	touch $@
lp-src: $(LP_SRC)/patched

# the tile is priced on the workload of the sources before the step rounding, which changes only the top,
# so that the tile stays as signed off
LP_TILE_SRC := $(LP_BUILD)/tile_src
LP_TILE_PATCHES := $(filter-out eco/step_rounding.patch,$(LP_PATCHES))
$(LP_TILE_SRC)/patched: $(LP_BUILD)/src.stamp
	rm -rf $(LP_TILE_SRC)
	mkdir -p $(LP_TILE_SRC)
	cp -r rtl tb model $(LP_TILE_SRC)/
	for file in $(LP_TILE_PATCHES); do patch -p1 -s -d $(LP_TILE_SRC) < $$file || exit 1; done
	touch $@
$(LP_BUILD)/activity/design.json: designs/pol_tracker_1200_lp.json $(LP_TILE_SRC)/patched
	mkdir -p $(dir $@)
	sed 's#$(LP_SRC)/#$(LP_TILE_SRC)/#g' $< > $@
lp-%: $(LP_SRC)/patched $(LP_BUILD)/activity/design.json
	$(MAKE) BUILD=$(LP_BUILD) GRADE=_1200_lp RTL_DIR=$(LP_SRC)/rtl WORKLOAD_DESIGN=$(LP_BUILD)/activity/design.json $*
.PHONY: lp-src

# pictures of a grade's routed levels, signal wires shown, supplies hidden
# spares highlighted where a grade has them, which needs the viewer's window and hides the signal wires
PICTURE_HIGHLIGHT := $(if $(SPARE_SHARE),spare_*)
PICTURE_SIGNALS := $(if $(SPARE_SHARE),0,1)
PICTURE_VIEWER := openroad $(if $(SPARE_SHARE),-gui) -no_splash -exit
# the window's picture needs its area given: the die of each level
TILE_PICTURE_AREA := $(if $(SPARE_SHARE),0 0 $(TILE_WIDTH) $(TILE_HEIGHT))
TOP_PICTURE_AREA := $(if $(SPARE_SHARE),0 0 567.756 88.56)
runs/pictures/lane_tile$(GRADE)_routed.png: $(TILE)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen IN_DEF=$< MACRO_LEFS= SHOW_POWER=0 SHOW_SIGNALS=$(PICTURE_SIGNALS) RESOLUTION=0.085 HIGHLIGHT="$(PICTURE_HIGHLIGHT)" AREA="$(TILE_PICTURE_AREA)" \
	OUT_PNG=$@ $(PICTURE_VIEWER) flow/picture.tcl > $(TILE)/picture.log 2>&1
runs/pictures/pol_tracker$(GRADE)_routed.png: $(TOP)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen IN_DEF=$< MACRO_LEFS="$(TOP_MACRO_LEFS)" SHOW_POWER=0 SHOW_SIGNALS=$(PICTURE_SIGNALS) RESOLUTION=0.57 HIGHLIGHT="$(PICTURE_HIGHLIGHT)" AREA="$(TOP_PICTURE_AREA)" \
	OUT_PNG=$@ $(PICTURE_VIEWER) flow/picture.tcl > $(TOP)/picture.log 2>&1
# the top's clock trunk, its repeaters and nets highlighted over the routed strip, other wires hidden
runs/pictures/pol_tracker$(GRADE)_trunk.png: $(TOP)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen IN_DEF=$< MACRO_LEFS="$(TOP_MACRO_LEFS)" SHOW_POWER=0 SHOW_SIGNALS=0 RESOLUTION=0.57 \
	HIGHLIGHT="clk_trunk_* clk_west* clk_east* clk_far_* clk_local_*" \
	HIGHLIGHT_NETS="clk_trunk_* clk_west* clk_east* clk_far_*" AREA="0 0 567.756 88.56" \
	OUT_PNG=$@ openroad -gui -no_splash -exit flow/picture.tcl > $(TOP)/trunk_picture.log 2>&1
trunk-picture: runs/pictures/pol_tracker$(GRADE)_trunk.png
# the routed strip in two halves, one above the other, at a scale where the channels' cells, the
# register files, the centre and the trunk (highlighted) can be told apart
STRIP_HALVES := west:0 east:277.756
runs/pictures/pol_tracker$(GRADE)_halves.png: $(TOP)/final.def flow/picture.tcl
	for half in $(STRIP_HALVES); do \
	  left=$${half#*:}; right=$$(echo "$$left + 290" | bc); \
	  QT_QPA_PLATFORM=offscreen IN_DEF=$< MACRO_LEFS="$(TOP_MACRO_LEFS)" SHOW_POWER=0 SHOW_SIGNALS=0 RESOLUTION=0.25 \
	  HIGHLIGHT="clk_trunk_* clk_west* clk_east* clk_far_* clk_local_*" HIGHLIGHT_NETS="clk_trunk_* clk_west* clk_east* clk_far_*" \
	  AREA="$$left 0 $$right 88.56" OUT_PNG=$(TOP)/picture_$${half%%:*}.png \
	  openroad -gui -no_splash -exit flow/picture.tcl > $(TOP)/picture_$${half%%:*}.log 2>&1 || exit 1; \
	done
	convert $(foreach half,$(STRIP_HALVES),$(TOP)/picture_$(firstword $(subst :, ,$(half))).png) -background white -splice 0x8 -append $@
halves-picture: runs/pictures/pol_tracker$(GRADE)_halves.png
# only planned repeaters, delay cells and local roots between the clock port and the trees
trunk-check: $(TOP)/final.def
	$(PYTHON) scripts/check_trunk.py $(TOP)/final.v
pictures: runs/pictures/lane_tile$(GRADE)_routed.png runs/pictures/pol_tracker$(GRADE)_routed.png
.PHONY: pictures trunk-picture trunk-check halves-picture

# both levels to GDS, the sign-off command on each, and the project's own target checks
signoff:
	scripts/signoff_steps.sh

# the continuous-integration steps; each prints PASS or FAIL and the last line counts them
ci:
	scripts/ci_steps.sh

print-%:
	@echo $($*)

FORCE:

clean:
	rm -rf $(BUILD)/lane_tile $(BUILD)/pol_tracker $(BUILD)/macros
