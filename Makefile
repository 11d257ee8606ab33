# Symira-PRD build: synthesis, floorplan and placement of prd on sky130hd, and the IHP
# reference synthesis. Each stage writes its database under build/prd/ and runs again only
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

.PHONY: all synth floorplan place cts route final synth-ihp check-floorplan picture pin-order clean ci FORCE
all: place

# synthesis
SYNTH_DIR     = $(BUILD)/synth
SYNTH_INPUTS  = $(DESIGN_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk
SYNTH_KEY     = $(DESIGN_TOP) $(DONT_USE_CELLS) $(SYNTH_KEEP_MODULES) $(SYNTH_CLOCK_GATE) $(THREADS)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS),$(SYNTH_KEY))

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(SYNTH_DIR)/inputs.sha
	$(call synth_run,$(SYNTH_SCRIPT),$(SYNTH_DIR)/synth.log) || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_DIR)/$(DESIGN_TOP).v

# floorplan: outline, SRAMs, keep-outs, taps, pins, scan flops, power grid
FLOORPLAN_DIR    = $(BUILD)/floorplan
FLOORPLAN_INPUTS = $(SYNTH_DIR)/$(DESIGN_TOP).v $(SDC_FUNC) $(PIN_ORDER) flow/prd.mk tools/tools.mk \
                   flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/scan.tcl

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_DIR)/$(DESIGN_TOP).v FORCE
	$(call content_stamp,$@,$(FLOORPLAN_INPUTS),$(THREADS))

$(FLOORPLAN_DIR)/$(DESIGN_TOP).odb: $(FLOORPLAN_DIR)/inputs.sha
	NETLIST=$(SYNTH_DIR)/$(DESIGN_TOP).v RESULT_DIR=$(FLOORPLAN_DIR) \
	    $(call pnr_run,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log) \
	    || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep -h "^floorplan:\|^scan:" $(FLOORPLAN_DIR)/floorplan.log

floorplan: $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb

# placement: global placement, scan stitching, placement again, repair, detailed placement
PLACE_DIR    = $(BUILD)/place
PLACE_INPUTS = $(FLOORPLAN_DIR)/$(DESIGN_TOP).def $(SDC_FUNC) flow/prd.mk tools/tools.mk \
               flow/place.tcl flow/scan.tcl

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb FORCE
	$(call content_stamp,$@,$(PLACE_INPUTS),$(THREADS))

$(PLACE_DIR)/$(DESIGN_TOP).odb: $(PLACE_DIR)/inputs.sha
	FLOORPLAN_DB=$(FLOORPLAN_DIR)/$(DESIGN_TOP).odb RESULT_DIR=$(PLACE_DIR) \
	    $(call pnr_run,flow/place.tcl,$(PLACE_DIR)/place.log) \
	    || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@grep -h "^place:\|^scan:" $(PLACE_DIR)/place.log

place: $(PLACE_DIR)/$(DESIGN_TOP).odb

# clock tree, routing and the final views follow the same pattern
cts route final: place
	@echo "$@: not part of the flow yet"

# floorplan and scan targets on the placed design
check-floorplan: $(PLACE_DIR)/$(DESIGN_TOP).odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py --def $(PLACE_DIR)/$(DESIGN_TOP).def \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),--lef $(lef))

# layout picture
picture: $(BUILD)/pictures/place.png
$(BUILD)/pictures/place.png: $(PLACE_DIR)/$(DESIGN_TOP).odb
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(PLACE_DIR)/$(DESIGN_TOP).def IMAGE=$@ \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/pictures/picture.log 2>&1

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

pin-order:
	python3 flow/pin_order.py $(PIN_ORDER)

clean:
	rm -rf $(BUILD)

# checks of every landing
ci:
	bash scripts/ci.sh
