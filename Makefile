# Symira-PRD build: synthesis and layout of prd on sky130hd, from the netlist to the GDS, and
# the IHP reference synthesis. Each stage writes its database under build/prd/ and runs again only
# when the content of its inputs or settings changes.

include flow/prd.mk
include tools/tools.mk

export

BUILD      = build/prd
FLOW_DIR   = flow
OPENROAD   = openroad

# RTL file lists of the two configurations
design_files = $(shell python3 -c 'import glob, json, sys; d = json.load(open(sys.argv[1])); \
    print(" ".join(f for p in d["files"] for f in sorted(glob.glob(p))))' $(1) 2>/dev/null)
DESIGN_FILES     := $(or $(call design_files,designs/prd.json),$(wildcard rtl/*.v rtl/sky130/*.v))
IHP_DESIGN_FILES := $(or $(call design_files,designs/prd_ihp.json),$(wildcard rtl/*.v rtl/ihp/*.v))

# Writes a stamp that holds the hash of the files and the settings. It is replaced only when
# the hash changes, so that a stage depends on content and not on dates.
define content_stamp
@mkdir -p $(dir $(1))
@{ printf '%s\n' '$(strip $(3))'; cat $(2); } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: all synth views floorplan place cts route eco final synth-ihp check-floorplan trial-route picture pictures pin-order clean ci FORCE
all: final

# synthesis
# With NETLIST_ECO = 1 the layout's netlist is release 1.3's RTL synthesized (its corr and
# slice_timing kept in flow/eco/base/), edited by flow/eco/netlist_patch.py to the current RTL;
# make equivalence proves it equal to the current RTL. With 0 it is the current RTL synthesized.
SYNTH_DIR     = $(BUILD)/synth
ECO_BASE_RTL  = $(wildcard flow/eco/base/*.v)
SYNTH_FILES   = $(if $(filter 1,$(NETLIST_ECO)),$(foreach f,$(DESIGN_FILES),$(or $(filter flow/eco/base/$(notdir $(f)),$(ECO_BASE_RTL)),$(f))),$(DESIGN_FILES))
SYNTH_INPUTS  = $(SYNTH_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk $(if $(filter 1,$(NETLIST_ECO)),flow/eco/netlist_patch.py)
SYNTH_KEY     = $(DESIGN_TOP) $(DONT_USE_CELLS) $(SYNTH_KEEP_MODULES) $(SYNTH_CLOCK_GATE) $(NETLIST_ECO) $(THREADS)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS),$(SYNTH_KEY))

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(SYNTH_DIR)/inputs.sha
	DESIGN_FILES="$(SYNTH_FILES)" $(call synth_run,$(SYNTH_SCRIPT),$(SYNTH_DIR)/synth.log) || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true
ifeq ($(NETLIST_ECO),1)
	mv $@ $(SYNTH_DIR)/base.v
	python3 flow/eco/netlist_patch.py $(SYNTH_DIR)/base.v $@
endif

# the netlist that the layout starts from: release 1.3's, whose patch the ECO stage applies, or the
# synthesized one
LAYOUT_NETLIST = $(SYNTH_DIR)/$(if $(filter 1,$(NETLIST_ECO)),base.v,$(DESIGN_TOP).v)

synth: $(SYNTH_DIR)/$(DESIGN_TOP).v

# run-time SRAM views: antenna gate areas in the LEFs, no 0.04 ns pin limit in Liberty
VIEW_INPUTS = $(SRAM_KIT_LEFS) $(SRAM_KIT_LIBS) flow/macro_views.py

$(SRAM_VIEW_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,$(VIEW_INPUTS),$(SRAM_VIEW_DIR))

$(SRAM_LEFS) $(SRAM_LIBS) &: $(SRAM_VIEW_DIR)/inputs.sha
	python3 flow/macro_views.py --out $(SRAM_VIEW_DIR) --lef $(SRAM_KIT_LEFS) --lib $(SRAM_KIT_LIBS)

views: $(SRAM_LEFS) $(SRAM_LIBS)

# floorplan: outline, SRAMs, keep-outs, taps, pins, scan flops, power grid
FLOORPLAN_DIR    = $(BUILD)/floorplan
FLOORPLAN_INPUTS = $(LAYOUT_NETLIST) $(SDC_FUNC) $(PIN_ORDER) tools/tools.mk $(TECH_LEF) $(CELL_LEF) \
                   $(SRAM_LEFS) $(SRAM_LIBS) flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/scan.tcl
FLOORPLAN_KEY    = $(SLOW_LIB) $(SITE) $(TAP_CELL) $(TAP_DISTANCE) $(OUTLINE_UTILIZATION) $(ASPECT_RATIO) $(CORE_MARGIN) \
                   $(NORTH_BAND) $(NORTH_BAND_DENSITY) $(MACRO_HALO) $(MIN_CHANNEL) $(EDGE_CHANNEL) $(TONE_STACK_SHARE) $(STACK_CHANNEL) \
                   $(ACC_CHANNEL) $(CHANNEL_BLOCKAGE_WIDTH) $(STACK_CHANNEL_BLOCKAGE) $(SRAM_ARRANGEMENT) $(SOUTH_CHANNEL) $(SRAM_ORIENTATIONS) \
                   $(SRAM_TOP_PITCH) $(SRAM_TOP_OFFSET) $(PIN_LAYER) $(PIN_MARGIN) $(CENTRE_PIN) $(RAIL_WIDTH) $(MET4_STRAP_WIDTH) \
                   $(MET4_STRAP_PITCH) $(MET5_STRAP_WIDTH) $(MET5_STRAPS_PER_RAIL) $(SRAM_NAMES) $(THREADS)

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_DIR)/$(DESIGN_TOP).v $(SRAM_LEFS) $(SRAM_LIBS) FORCE
	$(call content_stamp,$@,$(FLOORPLAN_INPUTS),$(FLOORPLAN_KEY))

$(FLOORPLAN_DIR)/$(DESIGN_TOP).odb: $(FLOORPLAN_DIR)/inputs.sha
	NETLIST=$(LAYOUT_NETLIST) RESULT_DIR=$(FLOORPLAN_DIR) \
	    $(call pnr_run,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log) \
	    || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep -h "^floorplan:\|^scan:" $(FLOORPLAN_DIR)/floorplan.log

floorplan: $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb

# placement: global placement, scan stitching, placement again, repair, detailed placement
PLACE_DIR    = $(BUILD)/place
PLACE_INPUTS = $(FLOORPLAN_DIR)/$(DESIGN_TOP).def $(SDC_FUNC) $(SRAM_LIBS) tools/tools.mk \
               flow/place.tcl flow/scan.tcl flow/regions.tcl
PLACE_KEY    = $(REGION_PLAN) $(REPORT_REGION_DENSITY) $(REPORT_STAGES) $(REPORT_SELECT_AT) $(REPORT_FIFO_AT) $(ANCHORED_UNITS) $(ANCHORED_DENSITY) $(ANCHOR_AT) $(COLUMN_UNITS) $(UNIT_CENTRES) $(UNIT_CENTRES_GUIDE) $(SLICE_GATE_PLACE) $(GATES_AT_SINKS) $(CLOCK_GATE_SPLIT_SPAN) $(SLOW_LIB) $(DONT_USE_CELLS) $(TIE_CELL) $(MACRO_HALO) $(NORTH_BAND) $(PLACE_DENSITY) $(PLACE_MAX_FANOUT) \
               $(PLACE_SETUP_MARGIN) $(SCAN_CHAINS) $(SCAN_LOCKUP_CELL) $(SCAN_BUFFER_CELL) $(SCAN_TREE_CELL) \
               $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(RC_SETTINGS) $(THREADS)

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb FORCE
	$(call content_stamp,$@,$(PLACE_INPUTS),$(PLACE_KEY))

$(PLACE_DIR)/$(DESIGN_TOP).odb: $(PLACE_DIR)/inputs.sha
	FLOORPLAN_DB=$(FLOORPLAN_DIR)/$(DESIGN_TOP).odb RESULT_DIR=$(PLACE_DIR) \
	    $(call pnr_run,flow/place.tcl,$(PLACE_DIR)/place.log) \
	    || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@grep -h "^place:\|^scan:" $(PLACE_DIR)/place.log

place: $(PLACE_DIR)/$(DESIGN_TOP).odb

# clock tree: trees of clk and smp_clk, constraints again on the tree, setup and hold repair at
# both corners, detailed placement. Each later stage keys on its own settings.
CTS_DIR    = $(BUILD)/cts
CTS_INPUTS = $(PLACE_DIR)/$(DESIGN_TOP).def $(SDC_FUNC) $(SDC_SHIFT) $(SRAM_LIBS) tools/tools.mk \
             flow/cts.tcl flow/clock_report.tcl $(if $(filter designed,$(CLOCK_TOP)),flow/clock_top.tcl)
CTS_KEY    = $(FAST_LIB) $(DONT_USE_CELLS) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_MAX_SKEW) $(CLOCK_GATE_MERGE) $(REPORT_CLOCK_TAP) $(filter designed,$(CLOCK_TOP)) \
             $(CLOCK_BALANCE_CELL) $(CLOCK_BALANCE_STEP) $(CLOCK_TRIM_CELLS) $(PORT_BUFFER_CELL) \
             $(CTS_SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_DELAY_CELLS) $(THREADS)

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/$(DESIGN_TOP).odb FORCE
	$(call content_stamp,$@,$(CTS_INPUTS),$(CTS_KEY))

$(CTS_DIR)/$(DESIGN_TOP).odb: $(CTS_DIR)/inputs.sha
	PLACE_DB=$(PLACE_DIR)/$(DESIGN_TOP).odb RESULT_DIR=$(CTS_DIR) \
	    $(call pnr_run,flow/cts.tcl,$(CTS_DIR)/cts.log) \
	    || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	@grep -h "^cts:" $(CTS_DIR)/cts.log

cts: $(CTS_DIR)/$(DESIGN_TOP).odb

# routing: global route, antenna repair, detailed route, timing at both corners, fill
ROUTE_DIR    = $(BUILD)/route
ROUTE_INPUTS = $(CTS_DIR)/$(DESIGN_TOP).def $(SDC_FUNC) $(SDC_SHIFT) $(SRAM_LEFS) $(SRAM_LIBS) tools/tools.mk \
               flow/route.tcl flow/clock_report.tcl flow/clock_trim.tcl flow/extract.tcl flow/extract_corner.tcl
ROUTE_KEY    = $(CLOCK_TRUNK_LENGTH) $(CLOCK_TRUNK_MIN_SPAN) $(FAST_LIB) $(DONT_USE_CELLS) $(CTS_BUFFERS) $(SLICE_CLOCK_SPREAD_TRIM) $(SRAM_CLOCK_OFFSET_TRIM) $(PORT_CLOCK_SPREAD_TRIM) $(CLOCK_TRIM_MAX_SLEW) $(HOLD_DELAY_CELLS) $(HOLD_MARGIN) $(ROUTE_SETUP_MARGIN) $(ROUTE_SLEW_MARGIN) $(ROUTE_LAYER_ADJUSTMENTS) \
               $(DIODE_CELL) $(ANTENNA_ITERATIONS) $(ANTENNA_MARGIN) $(FILL_CELLS) $(EXTRACTION_RULES) $(VIA_RESISTANCE) $(ROUTE_THREADS)

$(ROUTE_DIR)/inputs.sha: $(CTS_DIR)/$(DESIGN_TOP).odb FORCE
	$(call content_stamp,$@,$(ROUTE_INPUTS),$(ROUTE_KEY))

$(ROUTE_DIR)/$(DESIGN_TOP).odb: private THREADS = $(ROUTE_THREADS)
$(ROUTE_DIR)/$(DESIGN_TOP).odb: $(ROUTE_DIR)/inputs.sha
	CTS_DB=$(CTS_DIR)/$(DESIGN_TOP).odb RESULT_DIR=$(ROUTE_DIR) \
	    $(call pnr_run,flow/route.tcl,$(ROUTE_DIR)/route.log) \
	    || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	@grep -h "^route:" $(ROUTE_DIR)/route.log

route: $(ROUTE_DIR)/$(DESIGN_TOP).odb

# ECO on the routed design: delay cells ahead of the SRAM inputs and of the slice registers fed
# from the ingress, hold at both corners in both modes, slew with a margin, antenna repair on the
# routed wires with a margin, then incremental routes and fill
ECO_DIR    = $(BUILD)/eco
ECO_INPUTS = $(ROUTE_DIR)/$(DESIGN_TOP).def $(SDC_FUNC) $(SDC_SHIFT) $(SRAM_LEFS) $(SRAM_LIBS) tools/tools.mk \
             flow/eco.tcl flow/clock_report.tcl flow/clock_trim.tcl tools/pnr_hooks.tcl flow/extract.tcl flow/extract_corner.tcl flow/slew_check.tcl \
             flow/antenna_check.tcl $(if $(filter 1,$(NETLIST_ECO)),flow/eco/patch.tcl $(PLACE_DIR)/place.log)
ECO_KEY    = $(NETLIST_ECO) $(FAST_LIB) $(DONT_USE_CELLS) $(HOLD_DELAY_CELLS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) \
             $(ECO_SLEW_MARGIN) $(ECO_SIGNOFF_SLEW_MARGIN) $(CLOCK_TRIM_CELLS) $(CLOCK_TRIM_MAX_SLEW) $(ECO_SLEW_BUFFER) $(ECO_SLEW_BUFFER_LENGTH) $(ECO_ROUNDS) $(DIODE_CELL) $(ECO_ANTENNA_MARGIN) $(ECO_ANTENNA_BUFFER) $(ROUTE_LAYER_ADJUSTMENTS) \
             $(FILL_CELLS) $(EXTRACTION_RULES) $(VIA_RESISTANCE) $(THREADS) $(ROUTE_THREADS)

$(ECO_DIR)/inputs.sha: $(ROUTE_DIR)/$(DESIGN_TOP).odb FORCE
	$(call content_stamp,$@,$(ECO_INPUTS),$(ECO_KEY))

$(ECO_DIR)/$(DESIGN_TOP).odb: $(ECO_DIR)/inputs.sha
	ROUTE_DB=$(ROUTE_DIR)/$(DESIGN_TOP).odb RESULT_DIR=$(ECO_DIR) \
	    SCAN_LOG_IN=$(PLACE_DIR)/place.log \
	    $(call pnr_run,flow/eco.tcl,$(ECO_DIR)/eco.log) \
	    || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@grep -h "^eco:\|^scan:" $(ECO_DIR)/eco.log

eco: $(ECO_DIR)/$(DESIGN_TOP).odb

# final views: DEF and netlist, then the GDS merged with the cells' and the SRAMs' layouts
FINAL_DIR    = $(BUILD)/final
FINAL_INPUTS = $(ECO_DIR)/$(DESIGN_TOP).def $(SRAM_LEFS) tools/tools.mk flow/final.tcl flow/gds.py
FINAL_KEY    = $(TECH_LEF) $(CELL_LEF) $(CELL_GDS) $(SRAM_KIT_GDS) $(LAYER_MAP_TECH) $(FILL_CELLS)

$(FINAL_DIR)/inputs.sha: $(ECO_DIR)/$(DESIGN_TOP).odb FORCE
	$(call content_stamp,$@,$(FINAL_INPUTS),$(FINAL_KEY))

$(FINAL_DIR)/$(DESIGN_TOP).gds: $(FINAL_DIR)/inputs.sha
	ECO_DB=$(ECO_DIR)/$(DESIGN_TOP).odb RESULT_DIR=$(FINAL_DIR) \
	    $(call pnr_run,flow/final.tcl,$(FINAL_DIR)/final.log) \
	    || { tail -20 $(FINAL_DIR)/final.log; exit 1; }
	klayout -zz -r flow/gds.py -rd def_file=$(FINAL_DIR)/$(DESIGN_TOP).def -rd out=$@ \
	    -rd tech=$(LAYER_MAP_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	    -rd gds="$(CELL_GDS) $(SRAM_KIT_GDS)" > $(FINAL_DIR)/gds.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@grep -h "^gds:" $(FINAL_DIR)/gds.log

final: $(FINAL_DIR)/$(DESIGN_TOP).gds

# trial global route on the clock-tree database, with the crossing count of the upper SRAM rows
# and the congestion map, to judge a floorplan before detailed routing
TRIAL_DIR = $(BUILD)/trial

trial-route: $(CTS_DIR)/$(DESIGN_TOP).odb
	@mkdir -p $(TRIAL_DIR)
	CTS_DB=$(CTS_DIR)/$(DESIGN_TOP).odb RESULT_DIR=$(TRIAL_DIR) \
	    $(call pnr_run,flow/route_trial.tcl,$(TRIAL_DIR)/trial.log) \
	    || { tail -20 $(TRIAL_DIR)/trial.log; exit 1; }
	python3 flow/congestion_map.py --report $(TRIAL_DIR)/congestion.rpt --def $(TRIAL_DIR)/$(DESIGN_TOP).def \
	    $(foreach lef,$(SRAM_LEFS),--lef $(lef)) --out $(TRIAL_DIR)/congestion.png
	python3 flow/congestion_map.py --report $(TRIAL_DIR)/congestion_repaired.rpt --def $(TRIAL_DIR)/$(DESIGN_TOP)_repaired.def \
	    $(foreach lef,$(SRAM_LEFS),--lef $(lef)) --out $(TRIAL_DIR)/congestion_repaired.png
	@grep -h "^trial:\|GRT-9012" $(TRIAL_DIR)/trial.log

# floorplan and scan targets on the placed design
check-floorplan: $(PLACE_DIR)/$(DESIGN_TOP).odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py --def $(PLACE_DIR)/$(DESIGN_TOP).def \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),--lef $(lef))

# clock arrivals of the routed design against the tree budgets
.PHONY: clock-budgets
clock-budgets: $(ECO_DIR)/$(DESIGN_TOP).odb
	python3 scripts/check_clock_budgets.py --report $(ECO_DIR)/clock_arrival.rpt \
	    --insertion-slow $(CLOCK_INSERTION_SLOW) --insertion-fast $(CLOCK_INSERTION_FAST) \
	    --slice-spread $(CLOCK_SLICE_SPREAD) --sram-offset $(CLOCK_SRAM_OFFSET) --port-spread $(CLOCK_PORT_SPREAD)

# layout pictures: placement, clock tree, and the routed layout with its congestion map
picture: $(BUILD)/pictures/place.png
pictures: $(BUILD)/pictures/place.png $(BUILD)/pictures/cts.png $(BUILD)/pictures/congestion.png \
          $(BUILD)/pictures/route.png $(BUILD)/pictures/layout.png

# congestion map of a global route on the placed clock tree, to judge the floorplan before routing
$(BUILD)/pictures/congestion.png: $(CTS_DIR)/$(DESIGN_TOP).odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(CTS_DIR)/$(DESIGN_TOP).def IMAGE=$@ STAGE=congestion \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/pictures/congestion.log 2>&1

# the final layout: each slice's cells in a colour of its own (LAYOUT_BY=slice) or each unit's in
# the same colour in every slice (LAYOUT_BY=unit), the top-level logic, the SRAMs, the pins and the
# met5 straps
LAYOUT_BY = unit
.PHONY: layout-picture
layout-picture: $(BUILD)/pictures/layout.png

$(BUILD)/pictures/layout.png: $(FINAL_DIR)/$(DESIGN_TOP).gds flow/layout_picture.py
	@mkdir -p $(@D)
	klayout -zz -r flow/layout_picture.py -rd def_file=$(FINAL_DIR)/$(DESIGN_TOP).def -rd by=$(LAYOUT_BY) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" -rd out=$@ > $(BUILD)/pictures/layout.log 2>&1 \
	    || { tail -20 $(BUILD)/pictures/layout.log; exit 1; }
	@grep -h "^layout_picture:" $(BUILD)/pictures/layout.log

$(BUILD)/pictures/%.png: $(BUILD)/%/$(DESIGN_TOP).odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$*/$(DESIGN_TOP).def IMAGE=$@ STAGE=$* \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/pictures/$*.log 2>&1

# the top of the clk tree in the final layout, levels below the pin by colour, over the SRAMs
.PHONY: clock-picture
clock-picture: $(BUILD)/pictures/clock_tree.png

$(BUILD)/pictures/clock_tree.png: $(FINAL_DIR)/$(DESIGN_TOP).gds flow/clock_picture.py
	@mkdir -p $(@D)
	python3 flow/clock_picture.py --def $(FINAL_DIR)/$(DESIGN_TOP).def $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
	    --out $(BUILD)/pictures/clock_tree.svg
	convert $(BUILD)/pictures/clock_tree.svg -colors 64 $@

# IHP reference synthesis at 8.0 ns against slow_1p08V_125C
IHP_DIR       = $(BUILD)/ihp/synth
IHP_SDC       = $(firstword $(wildcard constraints/prd_ihp.sdc constraints/prd_ihp_func.sdc))
IHP_INPUTS    = $(IHP_DESIGN_FILES) $(IHP_SDC) $(SYNTH_IHP_SCRIPT) tools/tools.mk
IHP_KEY       = $(DESIGN_TOP) $(SYNTH_KEEP_MODULES) $(THREADS)

$(IHP_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,$(IHP_INPUTS),$(IHP_KEY))

$(IHP_DIR)/$(DESIGN_TOP).v: $(IHP_DIR)/inputs.sha
	$(call synth_run,$(SYNTH_IHP_SCRIPT),$(IHP_DIR)/synth.log) || { tail -20 $(IHP_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(IHP_DIR)/synth.log || true

synth-ihp: $(IHP_DIR)/$(DESIGN_TOP).v
	python3 scripts/check_synth_report.py --report $(IHP_DIR)/synth.rpt --netlist $<

pin-order:
	python3 flow/pin_order.py $(PIN_ORDER)

clean:
	rm -rf $(BUILD)

# checks of every landing
ci:
	bash scripts/ci.sh

# scan shift through every chain of the placed design, and known report outputs after reset;
# CHECK_NETLIST names another netlist (or DEF) to check, such as the final one
.PHONY: scan-shift x-check
scan-shift: $(if $(CHECK_NETLIST),,$(PLACE_DIR)/$(DESIGN_TOP).odb)
	SCAN_LOG=$(if $(and $(CHECK_NETLIST),$(filter 1,$(NETLIST_ECO))),$(ECO_DIR)/eco.log,$(PLACE_DIR)/place.log) \
	    bash scripts/scan_shift.sh $(or $(CHECK_NETLIST),$(PLACE_DIR)/$(DESIGN_TOP).def)

x-check:
	bash scripts/x_after_reset.sh $(CHECK_NETLIST)

# every bench run with both memory mappings, reports compared cycle by cycle
.PHONY: same-cycle
same-cycle:
	bash scripts/same_cycle.sh

# the bench with the estimator probe, on the RTL
.PHONY: estimator-probe
estimator-probe:
	bash scripts/estimator_probe.sh

# the report path's unit bench, several seeds
.PHONY: report-unit
report-unit:
	bash scripts/report_unit.sh

# the report path's unit bench on mutated copies of the report arbiter, each of which must fail it
.PHONY: report-mutants
report-mutants:
	python3 scripts/report_mutants.py

# 128 repetitions across the 40 ms gap, with a 64-repetition carrier beside it
.PHONY: long-run
long-run:
	bash scripts/long_run.sh

# a weak UE at 8 and at 128 repetitions, on the RTL with both memory mappings, reports compared
# cycle by cycle; the case is written into build/, since its events run to about 180,000 lines
.PHONY: weak-run
weak-run:
	python3 model/generate_cases.py weak128 --out build/weak/cases
	SAME_CYCLE_CASES=weak128 SAME_CYCLE_CASE_DIR=build/weak/cases SAME_CYCLE_OUT=build/weak \
	    bash scripts/same_cycle.sh

# equivalence of a netlist with the RTL, with scan and test mode held off. NETLIST names the
# netlist, by default the final one, else one written from the placed DEF.
EQUIV_DIR     = build/equivalence
EQUIV_PLACED  = $(EQUIV_DIR)/place/$(DESIGN_TOP).v
EQUIV_NETLIST = $(or $(NETLIST),$(wildcard $(FINAL_DIR)/$(DESIGN_TOP).v),$(EQUIV_PLACED))

.PHONY: equivalence
equivalence: $(EQUIV_NETLIST)
	bash tools/equivalence.sh $(EQUIV_NETLIST) $(EQUIV_DIR)/$(notdir $(patsubst %/,%,$(dir $(EQUIV_NETLIST))))

$(EQUIV_PLACED): $(PLACE_DIR)/$(DESIGN_TOP).def
	@mkdir -p $(@D)
	@printf '%s\n' "read_lef $(TECH_LEF)" "read_lef $(CELL_LEF)" $(foreach lef,$(SRAM_KIT_LEFS),"read_lef $(lef)") \
	    "read_def $<" "write_verilog $@" > $(@D)/write_netlist.tcl
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	    || { tail -20 $(@D)/write_netlist.log; exit 1; }

# feed points of the IR drop run, from the final layout's met5 straps
.PHONY: power-sources
power-sources: $(FINAL_DIR)/$(DESIGN_TOP).gds
	$(OPENROAD) -python -exit flow/power_sources.py $(FINAL_DIR)/$(DESIGN_TOP).def signoff/prd_power.toml \
	    $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

# The committed feed points must be those of the final layout: the IR drop run of release 1.1's
# first whole run read release 1.0's, which lay on no wire of the new outline.
.PHONY: power-sources-check
power-sources-check: $(FINAL_DIR)/$(DESIGN_TOP).gds
	$(OPENROAD) -python -exit flow/power_sources.py $(FINAL_DIR)/$(DESIGN_TOP).def $(FINAL_DIR)/prd_power.toml \
	    $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) > $(FINAL_DIR)/power_sources.log 2>&1 \
	    || { tail -5 $(FINAL_DIR)/power_sources.log; exit 1; }
	cmp -s $(FINAL_DIR)/prd_power.toml signoff/prd_power.toml \
	    || { echo "power sources: signoff/prd_power.toml is not the final layout's; run make power-sources"; exit 1; }
	@echo "power sources: signoff/prd_power.toml matches the final layout"

# the whole sign-off of both configurations and the project's own checks, from a clean build;
# SIGNOFF_ARGS=--record renews runs/signoff.csv
.PHONY: signoff
signoff: final synth-ihp power-sources-check
	signoff run signoff/prd.toml $(SIGNOFF_ARGS) --out build/signoff/prd
	signoff run signoff/prd_ihp.toml --only lock,design,bench,size --out build/signoff/prd_ihp
	$(MAKE) check-floorplan
	$(MAKE) clock-budgets
	$(MAKE) scan-shift CHECK_NETLIST=$(FINAL_DIR)/$(DESIGN_TOP).v
	$(MAKE) x-check CHECK_NETLIST=$(FINAL_DIR)/$(DESIGN_TOP).v
	$(MAKE) same-cycle
	$(MAKE) long-run
	$(MAKE) weak-run
	$(MAKE) report-unit
	$(MAKE) report-mutants
	$(MAKE) estimator-probe
	$(MAKE) equivalence

# hand-off views for chip integration
include flow/handoff.mk
