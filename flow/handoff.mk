# Hand-off views of prd for chip integration, from the final routed design, and their read-back

HANDOFF_DIR      = $(BUILD)/handoff
HANDOFF_LOG_DIR  = $(HANDOFF_DIR)/logs
READBACK_DIR     = $(HANDOFF_DIR)/readback
HANDOFF_CORNERS  = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES    = func shift
HANDOFF_PYTHON   = $(or $(PYTHON_EXE),python3)
STA              = sta
CELL_LIB_DIR     = $(SKY130_REF)/sky130_fd_sc_hd/lib
ROUTED_DEF       = $(FINAL_DIR)/$(DESIGN_TOP).def

# extraction rules by corner, as the sign-off takes them
EXTRACTION_RULES_ss_100C_1v60 = $(EXTRACTION_RULES_SLOW)
EXTRACTION_RULES_tt_025C_1v80 = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
EXTRACTION_RULES_ff_n40C_1v95 = $(EXTRACTION_RULES_FAST)

HANDOFF_MODELS   = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib)
HANDOFF_SPEFS    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).spef)
HANDOFF_SDCS     = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(mode).sdc)
HANDOFF_NETLISTS = $(HANDOFF_DIR)/$(DESIGN_TOP).v $(HANDOFF_DIR)/$(DESIGN_TOP).pg.v
HANDOFF_IHP      = $(HANDOFF_DIR)/ihp/$(DESIGN_TOP).v $(HANDOFF_DIR)/ihp/synth.rpt
HANDOFF_VIEWS    = $(HANDOFF_DIR)/$(DESIGN_TOP).gds $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_MODELS) \
                   $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_NETLISTS) $(HANDOFF_DIR)/pin_order.txt $(HANDOFF_IHP)

.PHONY: handoff
handoff: $(HANDOFF_DIR)/readback.txt

# GDS with the cells' and SRAMs' layouts, as the final stage merged it
$(HANDOFF_DIR)/$(DESIGN_TOP).gds: $(FINAL_DIR)/$(DESIGN_TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP).lef: $(FINAL_DIR)/$(DESIGN_TOP).gds $(SRAM_LEFS) flow/abstract_lef.py
	@mkdir -p $(@D)
	python3 flow/abstract_lef.py --def $(ROUTED_DEF) --lef $(CELL_LEF) $(SRAM_LEFS) --out $@.new
	mv $@.new $@

# Parasitics of one corner, extracted from the routed DEF exactly as the sign-off does it
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef: $(FINAL_DIR)/$(DESIGN_TOP).gds flow/extract_corner.tcl
	@mkdir -p $(HANDOFF_LOG_DIR)
	@test -n "$(EXTRACTION_RULES_$*)" || { echo "handoff: no extraction rules for corner $*"; exit 1; }
	EXTRACT_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" EXTRACT_DEF=$(ROUTED_DEF) EXTRACT_CORNER=$* \
	    EXTRACT_RULES=$(EXTRACTION_RULES_$*) EXTRACT_SPEF=$@.new \
	    $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/extract_corner.tcl \
	    > $(HANDOFF_LOG_DIR)/extract_$*.log 2>&1 || { tail -20 $(HANDOFF_LOG_DIR)/extract_$*.log; exit 1; }
	mv $@.new $@

# Timing model of one corner. Each corner has a session of its own, because with several corners
# loaded the fast model takes the slow clock-to-output delays.
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef $(SDC_FUNC) $(SRAM_LIBS) flow/handoff.tcl
	@mkdir -p $(HANDOFF_LOG_DIR)
	CORNER=$* CORNER_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib SPEF=$< \
	    ECO_DB=$(ECO_DIR)/$(DESIGN_TOP).odb RESULT_DIR=$(HANDOFF_DIR) WORK_DIR=$(HANDOFF_LOG_DIR) \
	    $(call pnr_run,flow/handoff.tcl,$(HANDOFF_LOG_DIR)/model_$*.log) \
	    || { tail -20 $(HANDOFF_LOG_DIR)/model_$*.log; exit 1; }
	@grep -h "^handoff:" $(HANDOFF_LOG_DIR)/model_$*.log

$(HANDOFF_NETLISTS) &: $(FINAL_DIR)/$(DESIGN_TOP).gds flow/handoff_netlist.tcl
	@mkdir -p $(HANDOFF_LOG_DIR)
	ECO_DB=$(ECO_DIR)/$(DESIGN_TOP).odb RESULT_DIR=$(HANDOFF_DIR) \
	    $(call pnr_run,flow/handoff_netlist.tcl,$(HANDOFF_LOG_DIR)/netlist.log) \
	    || { tail -20 $(HANDOFF_LOG_DIR)/netlist.log; exit 1; }
	@grep -h "^handoff:" $(HANDOFF_LOG_DIR)/netlist.log

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc: constraints/$(DESIGN_TOP)_%.sdc flow/handoff_sdc.py
	@mkdir -p $(@D)
	python3 flow/handoff_sdc.py $< $@

$(HANDOFF_DIR)/pin_order.txt: $(PIN_ORDER)
	@mkdir -p $(@D)
	cp $< $@

# IHP reference netlist and its synthesis report, checked as make synth-ihp checks them
$(HANDOFF_IHP) &: $(IHP_DIR)/$(DESIGN_TOP).v scripts/check_synth_report.py
	python3 scripts/check_synth_report.py --report $(IHP_DIR)/synth.rpt --netlist $<
	@mkdir -p $(HANDOFF_DIR)/ihp
	cp $< $(IHP_DIR)/synth.rpt $(HANDOFF_DIR)/ihp/

# Read-back of each view by the tool that would take it. A check's summary is kept only when its
# last line says that it passed.
$(READBACK_DIR)/abstract.txt: $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_MODELS) $(HANDOFF_SDCS) $(PIN_ORDER) \
        scripts/readback_abstract.tcl
	@mkdir -p $(@D)
	BLOCK_LEF=$(HANDOFF_DIR)/$(DESIGN_TOP).lef PIN_ORDER=$(PIN_ORDER) WORK_DIR=$(@D) \
	    MODELS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib)" \
	    SDC=$(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc SHIFT_SDC=$(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/readback_abstract.tcl \
	    > $(@D)/abstract.log 2>&1 || { tail -5 $(@D)/abstract.log; exit 1; }
	grep -h "^readback:" $(@D)/abstract.log > $@.new
	tail -1 $@.new | grep -qx "readback: abstract passed" && mv $@.new $@

$(READBACK_DIR)/gds.txt: $(HANDOFF_DIR)/$(DESIGN_TOP).gds $(HANDOFF_DIR)/$(DESIGN_TOP).lef \
        $(HANDOFF_DIR)/$(DESIGN_TOP).v scripts/readback_gds.py
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) scripts/readback_gds.py --gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds \
	    --lef $(HANDOFF_DIR)/$(DESIGN_TOP).lef --netlist $(HANDOFF_DIR)/$(DESIGN_TOP).v \
	    > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	grep -h "^readback:" $(@D)/gds.log > $@.new
	tail -1 $@.new | grep -qx "readback: gds passed" && mv $@.new $@

$(READBACK_DIR)/spef_%.txt: $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef $(HANDOFF_DIR)/$(DESIGN_TOP).v $(SRAM_LIBS) \
        scripts/readback_spef.tcl
	@mkdir -p $(@D)
	CORNER=$* CELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib NETLIST=$(HANDOFF_DIR)/$(DESIGN_TOP).v SPEF=$< \
	    $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/readback_spef.tcl \
	    > $(@D)/spef_$*.log 2>&1 || { tail -5 $(@D)/spef_$*.log; exit 1; }
	grep -h "^readback:" $(@D)/spef_$*.log > $@.new
	tail -1 $@.new | grep -qx "readback: spef $* passed" && mv $@.new $@

# The supply netlist against the plain one and the LEFs, then simulated with the kit's power-pin
# models of the cells and SRAMs
CELL_MODELS = $(SKY130_REF)/sky130_fd_sc_hd/verilog/primitives.v $(SKY130_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODELS = $(foreach name,$(SRAM_NAMES),$(SKY130_REF)/sky130_sram_macros/verilog/$(name).v)

$(READBACK_DIR)/supply.txt: $(HANDOFF_NETLISTS) $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(SRAM_LEFS) \
        scripts/readback_supply.sh scripts/readback_supply.py
	@mkdir -p $(@D)
	LEFS="$(CELL_LEF) $(SRAM_LEFS)" CELL_MODELS="$(CELL_MODELS)" SRAM_MODELS="$(SRAM_MODELS)" \
	    bash scripts/readback_supply.sh $(HANDOFF_DIR)/$(DESIGN_TOP).pg.v $(HANDOFF_DIR)/$(DESIGN_TOP).v \
	    $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(@D)/supply > $(@D)/supply.log 2>&1 || { tail -5 $(@D)/supply.log; exit 1; }
	grep -h "^readback:" $(@D)/supply.log > $@.new
	tail -1 $@.new | grep -qx "readback: supply passed" && mv $@.new $@

# GDS metal against the LEF's obstructions, pins and straps, each layer in full
$(READBACK_DIR)/obstruction.txt: $(HANDOFF_DIR)/$(DESIGN_TOP).gds $(HANDOFF_DIR)/$(DESIGN_TOP).lef \
        scripts/readback_obstruction.py
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) scripts/readback_obstruction.py --gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds \
	    --lef $(HANDOFF_DIR)/$(DESIGN_TOP).lef > $(@D)/obstruction.log 2>&1 || { tail -8 $(@D)/obstruction.log; exit 1; }
	grep -h "^readback:" $(@D)/obstruction.log > $@.new
	tail -1 $@.new | grep -qx "readback: obstruction passed" && mv $@.new $@

READBACKS = $(READBACK_DIR)/abstract.txt $(READBACK_DIR)/gds.txt $(READBACK_DIR)/obstruction.txt \
            $(foreach corner,$(HANDOFF_CORNERS),$(READBACK_DIR)/spef_$(corner).txt) $(READBACK_DIR)/supply.txt

$(HANDOFF_DIR)/readback.txt: $(HANDOFF_VIEWS) $(READBACKS)
	{ echo "Read-back of the hand-off views of $(DESIGN_TOP)"; echo; \
	  sed -e 's/^readback: //' $(READBACKS); echo; echo "Views:"; \
	  cd $(HANDOFF_DIR) && stat -c '  %n, %s bytes' $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)); } > $@.new
	mv $@.new $@
	@cat $@
