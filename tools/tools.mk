# synthesis, layout, simulation and equivalence tools, and how the flow calls them
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)

# synthesis: $(1) level, $(2) output folder, $(3) rtl files, $(4) constraints, $(5) black boxes,
# $(6) extra liberty, $(7) extra lef, $(8) extra setup margin in ps, $(9) effort (medium by default)
define synthesize
	mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) SYNTH_BLACKBOXES="$(5)" \
	SYNTH_EXTRA_LIBS="$(6)" SYNTH_EXTRA_LEFS="$(7)" SYNTH_MARGIN="$(8)" SYNTH_EFFORT="$(9)" SYNTH_THREADS=$(THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -30 $(2)/synth.log; exit 1)
endef

# one layout stage: $(1) script, $(2) log
define layout
	laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

# equivalence of a layout netlist with the rtl: $(1) level, $(2) netlist, $(3) folders of synthesis stages,
# $(4) rtl files, $(5) timing views of the blocks inside, $(6) working folder (beside the netlist by default)
define equivalence
	tools/equivalence.sh $(1) $(2) "$(3)" "$(4)" "$(5)" "$(6)"
endef

# the testbench in four-state simulation and from random start states: $(1) output folder, $(2) design file,
# $(3) runs beyond the design file's
define bench_four_state
	tools/bench_four_state.sh $(1) $(2) $(3)
endef

# the workload run dumped to a VCD, for the layout's power pricing: $(1) output, $(2) design file
define workload_vcd
	tools/workload_vcd.sh $(1) $(2)
endef

# the router's own pricing of power by a VCD, sourced by flow/setup.tcl where a level sets POWER_VCD
POWER_HOOK := tools/power_pricing.tcl

# the router's own layer range for given nets, sourced by flow/setup.tcl for the top's clock trunk
LAYER_HOOK := tools/net_layers.tcl
