# Clock tree of prd, timing repair at both corners, detailed placement

source $::env(FLOW_DIR)/clock_report.tcl

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
# The SRAMs have a typical view only, which serves both corners.
foreach lib $::env(SRAM_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $::env(PLACE_DB)

set_mode func
set ::clock_tree_built 0
read_sdc $::env(SDC_FUNC)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# clock trees of clk and smp_clk
# The SRAM clock pins are sinks of the slice trees like any register, so that the half-cycle read
# path sees the same insertion delay at the macro and at its capture register.
set start [clock seconds]
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    {*}$::env(CTS_TOOL_ARGS)

# In shift mode one tester clock drives both ports, so the two trees must arrive together there.
# The smp_clk tree is far smaller than the gated clk tree, so buffers ahead of its root delay it
# to the mean arrival of clk.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [mean_register_arrival clk slow]
set port_net [[[ord::get_db_block] findBTerm smp_clk] getNet]
set port_box [[lindex [[[ord::get_db_block] findBTerm smp_clk] getBPins] 0] getBBox]
set dbu [[ord::get_db_block] getDefUnits]
set location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMin] / double($dbu) - 40.0}]]
set arrival [mean_register_arrival smp_clk slow]
set added 0
while {$arrival < $target - $::env(CLOCK_BALANCE_STEP) / 2 && $added < 40} {
    insert_buffer -net [$port_net getName] -buffer_cell $::env(CLOCK_BALANCE_CELL) -location $location \
        -buffer_name smp_clk_delay -net_name smp_clk_delay
    incr added
    estimate_parasitics -placement
    set arrival [mean_register_arrival smp_clk slow]
}
puts [format "cts: %d buffers ahead of smp_clk, mean arrival %.3f ns against %.3f ns of clk" $added $arrival $target]

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
puts "cts: tree took [expr {[clock seconds] - $start}] s"

# Port budgets count from the mean clock arrival at the port registers, so the constraints are
# read again on the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Shift mode as a second mode, so that hold repair covers the scan paths as well.
read_sdc -mode shift $::env(SDC_SHIFT)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -placement

report_clock_arrivals $::env(RESULT_DIR)/clock_arrival.rpt
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min

# A buffer on every switching input port, kept through the repairs below
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {$name in {clk smp_clk test_mode scan_en}} continue
    set loads [[$bterm getNet] getITerms]
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [regexp {__(clk)?(buf|inv)_[0-9]+$} [$master getName]]} continue
    set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
        -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr buffered
}
puts "cts: $buffered input ports buffered"

# Slew and load repair sees no edge on nets held by case analysis, yet sign-off holds the scan
# enable and test mode trees to the limits as well, so they are repaired with that lifted.
set start [clock seconds]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $::env(SDC_FUNC)

# setup, then hold with the delay cells freed
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
puts "cts: repair took [expr {[clock seconds] - $start}] s"

set start [clock seconds]
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
puts "cts: detailed placement took [expr {[clock seconds] - $start}] s"

estimate_parasitics -placement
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

set_mode shift
puts "cts: shift mode"
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -fields {slew cap input_pins fanout}
set_mode func

write_db $::env(RESULT_DIR)/prd.odb
write_def $::env(RESULT_DIR)/prd.def
