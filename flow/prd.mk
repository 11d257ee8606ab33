# Flow settings of prd (sky130hd), by stage

DESIGN_TOP        = prd
THREADS           = 4

# kit
SKY130_REF        = $(PDK_ROOT)/sky130A/libs.ref
# The layout reads the platform's technology and cell LEFs, which the sign-off reads too. The
# kit's cell LEF gives other antenna areas, so the router's repair missed nets that sign-off flags.
PLATFORM_DIR      = $(FLOW_HOME)/platforms/sky130hd
TECH_LEF          = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF          = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB          = $(SKY130_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_NAMES        = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT_LEFS     = $(foreach name,$(SRAM_NAMES),$(SKY130_REF)/sky130_sram_macros/lef/$(name).lef)
SRAM_KIT_LIBS     = $(foreach name,$(SRAM_NAMES),$(wildcard $(SKY130_REF)/sky130_sram_macros/lib/$(name)_TT*.lib))
SRAM_KIT_GDS      = $(foreach name,$(SRAM_NAMES),$(SKY130_REF)/sky130_sram_macros/gds/$(name).gds)
FAST_LIB          = $(SKY130_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
CELL_GDS          = $(SKY130_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
LAYER_MAP_TECH    = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt

# Run-time copies of the SRAM views: input pins with a gate area for antenna repair, and Liberty
# without the 0.04 ns pin limit. Every layout stage reads these.
SRAM_VIEW_DIR     = build/prd/views
SRAM_LEFS         = $(foreach lef,$(SRAM_KIT_LEFS),$(SRAM_VIEW_DIR)/$(notdir $(lef)))
SRAM_LIBS         = $(foreach lib,$(SRAM_KIT_LIBS),$(SRAM_VIEW_DIR)/$(notdir $(lib)))
RC_SETTINGS       = $(PLATFORM_DIR)/setRC.tcl

# Extraction as in sign-off: maximum RC at the slow corner, minimum at the fast one, and the via
# resistances of the kit's technology LEF, which the platform's LEF leaves out.
EXTRACTION_RULES_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
EXTRACTION_RULES_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
EXTRACTION_RULES  = $(EXTRACTION_RULES_SLOW) $(EXTRACTION_RULES_FAST)
VIA_RESISTANCE    = mcon:9.3 via:4.5 via2:3.41 via3:3.41 via4:0.38
SITE              = unithd
TAP_CELL          = sky130_fd_sc_hd__tapvpwrvgnd_1
TIE_CELL          = sky130_fd_sc_hd__conb_1

# Probe and low-power cells are not for this block. Flip-flops with an enable pin are barred
# because their scan twins are slow, and delay cells are left to hold repair. and2_0 abutting an
# o21ai, buf, clkbuf or a21boi broke the deck's npc.2 spacing 31 times in the first routed GDS.
DONT_USE_CELLS    = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* \
                    sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1 sky130_fd_sc_hd__dlygate* \
                    sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__and2_0

# constraints
SDC_FUNC          = constraints/prd_func.sdc
SDC_SHIFT         = constraints/prd_shift.sdc
SDC_HELPER_DIR    = /opt/signoff

# synthesis
SYNTH_KEEP_MODULES = prd_ingress prd_report prd_slice slice_timing fft64 tone_sum hop_sched corr \
                     acc_update estimator slice_report_fifo
SYNTH_CLOCK_GATE  = sky130_fd_sc_hd__sdlclkp_4

# floorplan
# The specification's starting utilization, which the floorplan check holds the placed core to, and
# the one that the outline is built from. With the report arbiter below its pins the outline routes
# and meets every budget at 53%; at 56% the tree and the slices' timing failed (runs/floorplan.rst).
CORE_UTILIZATION  = 0.56
OUTLINE_UTILIZATION = 0.53
ASPECT_RATIO      = 1.6
CORE_MARGIN       = 10.0
NORTH_BAND        = 120.0
# most cell density that global placement may give the north band, as a fraction (0: free)
NORTH_BAND_DENSITY = 0
MACRO_HALO        = 10.0
MIN_CHANNEL       = 25.0
EDGE_CHANNEL      = 20.0
TONE_STACK_SHARE  = 0.72
STACK_CHANNEL     = 60.0
ACC_CHANNEL       = 150.0
CHANNEL_BLOCKAGE_WIDTH = 100.0
# a soft blockage over the channel between the two SRAMs of each stack (1) or none (0)
STACK_CHANNEL_BLOCKAGE = 1
SRAM_ARRANGEMENT  = tone_north
SOUTH_CHANNEL     = 40.0
SRAM_ORIENTATIONS = u_tone_mem:R90 u_sym_buf:MX u_acc_mem2:R0 u_acc_mem0:R90 u_acc_mem1:R270
SRAM_TOP_PITCH    = 6.9
SRAM_TOP_OFFSET   = 0.8
PIN_ORDER         = flow/pin_order.txt
PIN_LAYER         = met2
PIN_MARGIN        = 40.0
CENTRE_PIN        =
TAP_DISTANCE      = 14
MIN_ROUTING_LAYER = met1
MAX_ROUTING_LAYER = met4
MIN_CLOCK_LAYER   = met3

# power grid
RAIL_WIDTH        = 0.48
MET4_STRAP_WIDTH  = 1.6
MET4_STRAP_PITCH  = 40.0
MET5_STRAP_WIDTH  = 3.0
MET5_STRAPS_PER_RAIL = 24

# scan
SCAN_CHAINS       = 8
SCAN_LOCKUP_CELL  = sky130_fd_sc_hd__dlxtn_1
SCAN_BUFFER_CELL  = sky130_fd_sc_hd__buf_2
SCAN_TREE_CELL    = sky130_fd_sc_hd__buf_8

# the layout's netlist: release 1.3's, with the functional ECO of flow/eco/netlist_patch.py (1),
# or the current RTL synthesized (0); see the Makefile's synthesis
NETLIST_ECO       = 1

# placement
# Units of each slice by zone, west to east: the band under the pins, the band between the SRAM
# rows, the channels of the lower row
REGION_PLAN       =
# Compact regions, around where the first global placement put them, for the units that it spreads
ANCHORED_UNITS    =
ANCHORED_DENSITY  = 0.60
# units anchored at a top-level unit rather than where the placer put them
ANCHOR_AT         =
# units of one slice (SLICE:UNIT, glue for the slice's own cells) anchored inside that slice's
# column, at ANCHORED_DENSITY; empty: none
COLUMN_UNITS      =
# units of one slice (SLICE:UNIT:X:Y, um) anchored around a given point at ANCHORED_DENSITY; empty:
# none
UNIT_CENTRES      =
# with 1, those units' cells only move into their squares ahead of scan stitching, and no region
# holds them there
UNIT_CENTRES_GUIDE = 0
REGION_UTILIZATION_MAX = 0.62
# The report arbiter in a strip under its pins at this density (0: free). 0.65 is the density that
# the north band's cells reach at 53%.
REPORT_REGION_DENSITY = 0.65
# The report arbiter's cells in that strip (strip); the stages each beside its slice's report FIFO
# with the grant and select in the strip (slices) or below the pins' middle (port); or the stages,
# grant and select together below the pins' middle (below), where only the port registers stay
# in the strip in the last two.
REPORT_STAGES     = below
# With below: the grant and select centred at the height of the last slice's report FIFO after the
# first global placement, kept inside the band between the SRAM rows (fifo), or at the top of that
# band, under the upper row, where the channel that their word climbs opens (mouth)
REPORT_SELECT_AT  = fifo
# each slice's report FIFO where the placer puts it (free), or halfway between its estimator and
# the select, inside the band between the SRAM rows (between)
REPORT_FIFO_AT    = free
# slice clock gates in the north band above their columns (band), or at their sinks' centroid
SLICE_GATE_PLACE  = band
# inferred clock gates at the centroid of their registers (1) or where the placer put them (0)
GATES_AT_SINKS    = 1
# a copy of each clock gate whose registers lie in two groups at least this far apart (um) on both
# sides of an SRAM, for the far group (flow/place.tcl); 0: off
CLOCK_GATE_SPLIT_SPAN = 0
PLACE_DENSITY     = 0.66
PLACE_MAX_FANOUT  = 24
PLACE_SETUP_MARGIN = 0.0

# clock tree
CTS_ROOT_BUFFER   = sky130_fd_sc_hd__clkbuf_16
CTS_BUFFERS       = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
# The tree builder keeps back about 0.5 ns for what routing may add. With a limit under that, it
# pads the tree to balance it: at 57% the tree came 6.02 to 6.25 ns at ss with 0.15 (f57), and 4.36
# to 4.67 ns with 0.60 (f57b), whose routed spread of slice 2 then broke its budget
# (runs/closure.rst).
CTS_MAX_SKEW      = 0.15
# Length limit of the clock nets that have a non-default rule, as a multiple of their pins' half
# perimeter, so that global routing takes them first; 0: off (flow/route.tcl)
CLOCK_TRUNK_LENGTH = 0
# and, with it, the clock nets without a rule whose pins span at least this half perimeter (um):
# the trunks of the gated branches; 0: only the nets with a rule
CLOCK_TRUNK_MIN_SPAN = 0
# Clock gates on one enable merged ahead of the tree: those on the report port's paths (ports) or
# all of them (all). With the report port's eight gates merged into two, the tree's insertion at
# ss fell from 5.40 to 4.83 ns (n50, gports); with all of them merged it was 5.17 ns (gall).
CLOCK_GATE_MERGE  = ports
# The report arbiter's registers and gates on a clock buffer of their own, placed at their centroid,
# which the tree builder treats as one sink of the top of the tree (1), or as direct sinks (0)
REPORT_CLOCK_TAP  = 1
# top of the clk tree from the tree builder (stock) or from flow/clock_top.tcl (designed)
CLOCK_TOP         = stock
CLOCK_BALANCE_CELL = sky130_fd_sc_hd__clkbuf_2
CLOCK_BALANCE_STEP = 0.25
# largest slew (ns, at ss) that a trim may leave at the loads of the buffer that it resizes; the
# tree's registers see up to 0.17 ns
CLOCK_TRIM_MAX_SLEW = 0.35
CLOCK_TRIM_CELLS  = sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
PORT_BUFFER_CELL  = sky130_fd_sc_hd__buf_2
CTS_SETUP_MARGIN  = 0.20
HOLD_MARGIN       = 0.15

# Clock tree budgets, held at the routed design: latest arrival by corner, arrival spread in each
# slice, SRAM clock pins against their slice's mean, spread at the port registers
CLOCK_INSERTION_SLOW = 5.5
CLOCK_INSERTION_FAST = 2.2
CLOCK_SLICE_SPREAD = 0.50
CLOCK_SRAM_OFFSET = 0.30
CLOCK_PORT_SPREAD = 0.10
HOLD_DELAY_CELLS  = sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlygate4sd2_1

# routing
ROUTE_THREADS     = 8
ROUTE_SETUP_MARGIN = 0.10
# Detailed routes leave the global estimate in the crowded channels: at a slew margin of 20% on
# the global routes, 27 pins were over the limit after detailed routing, and at 35% seven.
ROUTE_SLEW_MARGIN = 35
ROUTE_LAYER_ADJUSTMENTS = met1:0.2 met2:0.15 met3:0.05 met4:0.05
# At global route, clock buffers above a slice's latest pins are resized while its spread or an
# SRAM's offset exceeds these, which leave 0.08 ns of the 0.50 and 0.30 ns budgets to routing.
SLICE_CLOCK_SPREAD_TRIM = 0.42
SRAM_CLOCK_OFFSET_TRIM = 0.22
# and the ingress port registers' buffers while their spread exceeds this, against the 0.10 budget
PORT_CLOCK_SPREAD_TRIM = 0.06
DIODE_CELL        = sky130_fd_sc_hd__diode_2
ANTENNA_ITERATIONS = 5
ANTENNA_MARGIN    = 50
FILL_CELLS        = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# ECO on the routed design
# Its timing reads the same extraction as the sign-off and agreed with it within 10 ps on the
# layout of signoff-2, so the setup and hold margins only cover the last reroutes. Its timer reads
# the far-end slew of long RC nets lower than the sign-off's (0.695 ns against 1.076 ns on one
# 0.42 pF net of eco-3, on the same SPEF), so its own slew repair keeps a margin of 15%.
ECO_SETUP_MARGIN  = 0.03
ECO_HOLD_MARGIN   = 0.03
ECO_SLEW_MARGIN   = 15
# The stage also reads slew with the sign-off's timer (flow/slew_check.tcl), which read that 0.42 pF
# net's far end at 1.076 ns, as the sign-off did. A pin over the limit less this margin gets its
# net routed again under a length limit, with a buffer where the pins lie further apart than the
# length below. The margin covers the difference between the flow's extraction and the sign-off's.
ECO_SIGNOFF_SLEW_MARGIN = 5
ECO_SLEW_BUFFER   = sky130_fd_sc_hd__buf_8
ECO_SLEW_BUFFER_LENGTH = 600
ECO_ROUNDS        = 5
ECO_ANTENNA_MARGIN = 10
ECO_ANTENNA_BUFFER = sky130_fd_sc_hd__buf_4
