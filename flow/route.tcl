# Routing of prd: global route, antenna repair, detailed route, timing at both corners, fill

source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/extract.tcl
source $::env(FLOW_DIR)/clock_trim.tcl

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $::env(CTS_DB)

set_mode func
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(SDC_SHIFT)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_DELAY_CELLS)

# met5 carries only the supply straps
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity kept back from global routing for detailed routing, by layer. The shares stay at or
# under the stock 0.2, since the SRAM channels need most of their tracks.
foreach item $::env(ROUTE_LAYER_ADJUSTMENTS) {
    lassign [split $item :] layer share
    set_global_routing_layer_adjustment $layer $share
}

# Clock trunks first. At 57% (f57b) global routing gave up the non-default rule of 34 clock nets to
# ease congestion (GRT-0273), among them the trunks above slice 2's latest registers, and routed
# arrivals grew with the length of their clock's way below the slice gate: against the slice's
# mean, by 0.0 ns under 1,500 um, 0.2 ns at 1,750 to 2,250 um and 0.4 ns beyond, which made slice
# 2's spread 0.706 ns against 0.50. At 53% (f53d) no rule was given up. A length limit makes a net
# route first and give way last, so each net that the tree builder gave a rule is held to
# CLOCK_TRUNK_LENGTH times its pins' half perimeter, plus 20 um. At 1.2 this took slice 2's spread
# at the route stage from 0.709 to 0.563 ns (f57t); holding every clock net of 50 um or more as
# well gave 0.653 ns (f57u). 0: off.
if {$::env(CLOCK_TRUNK_LENGTH) > 0} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set held 0
    set spanned 0
    foreach net [$block getNets] {
        set box [$net getTermBBox]
        set half [expr {double([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / $dbu}]
        if {[$net getNonDefaultRule] eq "NULL"} {
            if {$::env(CLOCK_TRUNK_MIN_SPAN) <= 0 || [$net getSigType] ne "CLOCK"
                || $half < $::env(CLOCK_TRUNK_MIN_SPAN)} continue
            incr spanned
        }
        set length [expr {$::env(CLOCK_TRUNK_LENGTH) * $half + 20.0}]
        set_net_routing -max_length [format %.1f $length] [get_nets [string map {\\[ [ \\] ]} [$net getName]]]
        incr held
    }
    if {!$held} { error "route: no clock net has a non-default rule to hold" }
    if {$::env(CLOCK_TRUNK_MIN_SPAN) > 0 && !$spanned} { error "route: no clock net without a rule spans $::env(CLOCK_TRUNK_MIN_SPAN) um" }
    puts "route: $held clock nets held to $::env(CLOCK_TRUNK_LENGTH) times their half perimeter,\
        $spanned of them without a non-default rule"
}

# global route
set start [clock seconds]
global_route -congestion_report_file $::env(RESULT_DIR)/congestion.rpt -guide_file $::env(RESULT_DIR)/route.guide
puts "route: global route took [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
puts "route: at global route"
report_worst_slack -max
report_worst_slack -min

# clock buffers resized where a slice's spread or SRAM offset nears its budget on these wires
trim_slice_clocks route
trim_ingress_clocks route

# repair on the global routes, then the routes again around the changed cells
# Wires leave the estimate once they are routed in detail, so slew and load keep a margin here.
# As after the tree, the scan enable and test mode trees are repaired with case analysis lifted.
set start [clock seconds]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
read_sdc $::env(SDC_FUNC)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $::env(RESULT_DIR)/congestion.rpt -guide_file $::env(RESULT_DIR)/route.guide
estimate_parasitics -global_routing
puts "route: repair at global route took [expr {[clock seconds] - $start}] s"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# The SRAM inputs carry a gate area in their LEFs, so their long nets are repaired here too. The
# margin leaves room for what detailed routing adds, and for the sign-off check, which reads some
# nets into macros and registers higher than the router's own check.
set start [clock seconds]
repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas
global_connect
puts "route: antenna repair took [expr {[clock seconds] - $start}] s"

write_db $::env(RESULT_DIR)/global_route.odb

# detailed route
set start [clock seconds]
detailed_route -output_drc $::env(RESULT_DIR)/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
puts "route: detailed route took [expr {[clock seconds] - $start}] s"

check_antennas -report_file $::env(RESULT_DIR)/antenna.rpt

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULT_DIR)/prd.odb
write_def $::env(RESULT_DIR)/prd.def

# timing on extracted wires, functional mode at both corners
extract_corners {slow fast}
report_clock_arrivals $::env(RESULT_DIR)/clock_arrival.rpt
report_clock_skew
report_clock_latency
report_design_area
foreach corner {slow fast} { report_corner_slack $corner }
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input_pins fanout}
report_checks -path_delay min -fields {slew cap input_pins fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# shift mode
set_mode shift
puts "route: shift mode"
foreach corner {slow fast} { report_corner_slack $corner }
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -fields {slew cap input_pins fanout}
report_checks -path_delay min -fields {slew cap input_pins fanout}
