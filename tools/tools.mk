# Tools of the prd flow and their command lines

SYNTH_TOOL   = gatesyn
PNR_TOOL     = laypnr

# synthesis: $(call synth_run,SCRIPT,LOG)
synth_run    = $(SYNTH_TOOL) $(1) > $(2) 2>&1

# the tool's own commands that the layout scripts call through procedures
PNR_HOOKS    = tools/pnr_hooks.tcl

# layout: $(call pnr_run,SCRIPT,LOG)
pnr_run      = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null 2>&1

# settings that synthesis reads
SYNTH_SCRIPT     = tools/synth.tcl
SYNTH_IHP_SCRIPT = tools/synth_ihp.tcl

# The tree builder spends skew on data paths unless its own option bounds it.
CTS_TOOL_ARGS    = -max_skew $(CTS_MAX_SKEW)

# simulation: the four-state simulator runs the project's own checks (scan shift, unknowns
# after reset, the comparison of the memory mappings, the long run)
SIM_TOOL     = poppy
SIM_RUN      = $(SIM_TOOL) sim --threads 4 --build-threads 4