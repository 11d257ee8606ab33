# Tools of the prd flow and their command lines

SYNTH_TOOL   = gatesyn
PNR_TOOL     = laypnr

# synthesis: $(call synth_run,SCRIPT,LOG)
synth_run    = $(SYNTH_TOOL) $(1) > $(2) 2>&1

# layout: $(call pnr_run,SCRIPT,LOG)
pnr_run      = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null 2>&1

# settings that synthesis reads
SYNTH_SCRIPT     = tools/synth.tcl
SYNTH_IHP_SCRIPT = tools/synth_ihp.tcl
