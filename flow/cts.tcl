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

# Report port registers after the tree. Where several clock gates remain ahead of them, the gates
# are moved onto the earliest gate's input net, so that only their local subtrees differ (eco-6:
# 0.073 to 0.040 ns), and the earlier gates get delay cells. Port registers without a gate move to
# the gates' input net behind a chain of delay cells that matches a gate and its subtree.
proc remove_unloaded_clock_buffers {net} {
    set removed 0
    while {$net ne "NULL" && $net ne ""} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || [llength [$net getBTerms]] || $driver eq ""} break
        if {![string match *clkbuf* [[$driver getMaster] getName]]} break
        set input ""
        foreach iterm [$driver getITerms] {
            if {[[$iterm getMTerm] getName] eq "A"} { set input [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

proc join_port_clock_gates {patterns} {
    set block [ord::get_db_block]
    set registers {}
    foreach pin [all_registers -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst ref_name] in $::env(SRAM_NAMES)} continue
        dict set registers [string map {[ \\[ ] \\]} [get_full_name $inst]] $pin
    }
    set gates {}
    set gated {}
    set members {}
    set free {}
    foreach pattern $patterns {
        foreach name [port_registers $pattern $registers] {
            set gate [clock_gate_of [$block findInst $name]]
            if {$gate ne ""} {
                dict set gates [$gate getName] $gate
                dict set gated $name [dict get $registers $name]
                dict lappend members [$gate getName] [dict get $registers $name]
            } else {
                dict set free $name [dict get $registers $name]
            }
        }
    }
    if {[dict size $gates] < 2} {
        puts "cts: [dict size $gates] clock gates ahead of the ports $patterns, none moved"
        if {[dict size $gates]} { set ::port_gate_net [[[lindex [dict values $gates] 0] findITerm CLK] getNet] }
    } else {
        join_gates $gates $patterns
        balance_gates $members $patterns
    }
    balance_free_registers $gated $free
}

proc mean_arrival {pins} {
    set times {}
    foreach pin $pins {
        set arrival [clock_pin_arrival $pin clk slow]
        lappend times [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc join_gates {gates patterns} {
    estimate_parasitics -placement
    set earliest ""
    set earliest_time 1e9
    dict for {name gate} $gates {
        set pin [get_pins "[string map {\\[ [ \\] ]} $name]/CLK"]
        set arrival [clock_pin_arrival $pin clk slow]
        set time [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
        puts [format "cts: clock gate %s of the ports %s at %.3f ns" $name $patterns $time]
        if {$time < $earliest_time} { set earliest_time $time; set earliest $gate }
    }
    set target [[$earliest findITerm CLK] getNet]
    set removed 0
    dict for {name gate} $gates {
        if {$gate eq $earliest} continue
        set iterm [$gate findITerm CLK]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $target
        incr removed [remove_unloaded_clock_buffers $old]
    }
    set ::port_gate_net $target
    puts [format "cts: %d clock gates of the ports %s moved onto %s, the input net of the earliest, %d unloaded buffers removed" \
        [dict size $gates] $patterns [$target getName] $removed]
}

# Delay cells ahead of an instance's clock pin, one at a time, each the trim cell that brings the
# mean arrival at the given pins nearest the target, while one does.
proc add_delay_cells {inst pins target tag {limit 6}} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDefUnits])}]
    set pin_name "[string map {\\[ [ \\] ]} [$inst getName]]/[expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]"
    set time [mean_arrival $pins]
    set added 0
    while {$added < $limit} {
        set best ""
        set best_time $time
        foreach cell $::env(CLOCK_TRIM_CELLS) {
            lassign [$inst getLocation] x y
            set iterm [$inst findITerm [lindex [split $pin_name /] end]]
            set old [$iterm getNet]
            set buffer [insert_buffer -load_pins [list [get_pins $pin_name]] -buffer_cell $cell \
                -location [list [expr {$x / $dbu}] [expr {$y / $dbu + 5.0}]] -buffer_name $tag -net_name $tag]
            estimate_parasitics -placement
            set delayed [mean_arrival $pins]
            if {abs($delayed - $target) < abs($best_time - $target)} { set best $cell; set best_time $delayed }
            set net [$iterm getNet]
            $iterm disconnect
            $iterm connect $old
            odb::dbInst_destroy [$block findInst [get_full_name $buffer]]
            odb::dbNet_destroy $net
            estimate_parasitics -placement
        }
        if {$best eq ""} break
        lassign [$inst getLocation] x y
        insert_buffer -load_pins [list [get_pins $pin_name]] -buffer_cell $best \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu + 5.0}]] -buffer_name $tag -net_name $tag
        estimate_parasitics -placement
        set time [mean_arrival $pins]
        incr added
    }
    list $added $time
}

# The gates' own subtrees still differ in depth. Each gate whose registers come earlier than the
# latest gate's gets delay cells ahead of its clock pin while they bring it nearer.
proc balance_gates {members patterns} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set latest -1e9
    dict for {name pins} $members {
        set time [mean_arrival $pins]
        dict set times $name $time
        if {$time > $latest} { set latest $time }
    }
    dict for {name pins} $members {
        lassign [add_delay_cells [$block findInst $name] $pins $latest port_gate_delay] added time
        puts [format "cts: port clock gate %s has %d delay cells ahead of it, %.3f ns against the latest gate's %.3f ns" \
            $name $added $time $latest]
    }
}

# Port registers without a gate (rpt_valid) hang on a leaf of their own, where even one delay cell
# overshoots the gated registers (0.077 ns early, n50m). They move to the gates' input net and
# get a chain of delay cells that matches the gate and its subtree.
proc balance_free_registers {gated free} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set mean [mean_arrival [dict values $gated]]
    dict for {name pin} $free {
        set iterm [[$block findInst $name] findITerm CLK]
        if {[info exists ::port_gate_net] && [$iterm getNet] ne $::port_gate_net} {
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $::port_gate_net
            remove_unloaded_clock_buffers $old
            estimate_parasitics -placement
        }
        lassign [add_delay_cells [$block findInst $name] [list $pin] $mean port_clock_delay 16] added time
        puts [format "cts: port register %s has %d delay cells ahead of its clock, %.3f ns against the gated mean %.3f ns" \
            $name $added $time $mean]
    }
}

# Synthesis splits the clock gate of a wide register into gates of 17 registers each, all on one
# enable. The report port registers lie along 600 um of the north edge, and the tree builder gave
# each of their gates a subtree of its own: they came 0.41 ns apart at the tree (n50) against
# the 0.10 ns of the port budget. Gates of the port registers with the same inputs are therefore
# merged into one ahead of the tree, which then balances all their registers in one subtree.
proc net_through_buffers {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        if {[llength [$net getBTerms]]} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {__(buf|clkbuf)_[0-9]+$} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    $net getName
}

proc merge_clock_gates {patterns} {
    set block [ord::get_db_block]
    set registers {}
    foreach pin [all_registers -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst ref_name] in $::env(SRAM_NAMES)} continue
        dict set registers [string map {[ \\[ ] \\]} [get_full_name $inst]] $pin
    }
    set gates {}
    if {$::env(CLOCK_GATE_MERGE) eq "all"} {
        foreach inst [$block getInsts] {
            if {[string match *dlclkp* [[$inst getMaster] getName]] && ![string match *u_slice_cg* [$inst getName]]} {
                lappend gates $inst
            }
        }
    } else {
        foreach pattern $patterns {
            foreach name [port_registers $pattern $registers 1] {
                set gate [clock_gate_of [$block findInst $name]]
                if {$gate ne ""} { lappend gates $gate }
            }
        }
    }
    # The test enable reaches each gate through its own buffers from test_mode.
    set groups {}
    foreach gate [lsort -unique $gates] {
        set key {}
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            lappend key [[$iterm getMTerm] getName] [net_through_buffers [$iterm getNet]]
        }
        dict set groups $key [$gate getName] $gate
    }
    set merged 0
    dict for {key gates} $groups {
        set kept [lindex [dict values $gates] 0]
        set kept_net [[$kept findITerm GCLK] getNet]
        foreach gate [lrange [dict values $gates] 1 end] {
            set net [[$gate findITerm GCLK] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $gate} continue
                $iterm disconnect
                $iterm connect $kept_net
            }
            odb::dbInst_destroy $gate
            odb::dbNet_destroy $net
            incr merged
        }
        # the kept gate at the centre of its registers
        set x 0
        set y 0
        set count 0
        foreach iterm [$kept_net getITerms] {
            if {[$iterm getInst] eq $kept} continue
            set location [[$iterm getInst] getLocation]
            incr x [lindex $location 0]
            incr y [lindex $location 1]
            incr count
        }
        $kept setLocation [expr {$x / $count}] [expr {$y / $count}]
        if {[dict size $gates] > 1} { puts "cts: clock gate [$kept getName] now clocks $count registers" }
    }
    puts "cts: $merged clock gates merged, [dict size $groups] left"
}

merge_clock_gates {rpt_data* rpt_valid rpt_ready}

# With the report arbiter in its strip under the pins, the tree builder took its registers as
# direct sinks of the top of the tree, clustered them with the slice gates and padded the whole
# tree to them (o53: 6.12 ns at ss against 4.83 on the 50% outline). A buffer at their centroid
# gives them a branch of their own, which the builder balances as one sink, like a clock gate.
proc port_clock_sink {inst} {
    if {[regexp {^u_report/(rpt_data|rpt_valid|skid_valid)} [$inst getName]]} { return 1 }
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
    foreach load [[$output getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        if {![regexp {^u_report/(rpt_data|rpt_valid)} [[$load getInst] getName]]} { return 0 }
    }
    return 1
}

if {$::env(REPORT_CLOCK_TAP)} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set root [[$block findBTerm clk] getNet]
    set items {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match u_report/* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend items [list [get_pins "[string map {\\[ [ \\] ]} [$inst getName]]/[[$iterm getMTerm] getName]"] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
    }
    if {![llength $items]} { error "cts: no report arbiter register on the clk net" }
    # The arbiter's cells may lie in several places (a stage beside each slice's FIFO), so pins
    # within 150 um of a cluster's first pin share a tap, and each cluster gets its own.
    set clusters {}
    set port {}
    foreach item [lsort -real -index 1 $items] {
        lassign $item pin x y inst
        if {[port_clock_sink $inst]} {
            lappend port $item
            continue
        }
        set found -1
        set index 0
        foreach cluster $clusters {
            lassign [lindex $cluster 0] first first_x first_y
            if {abs($x - $first_x) < 150.0 && abs($y - $first_y) < 150.0} { set found $index; break }
            incr index
        }
        if {$found < 0} {
            lappend clusters [list $item]
        } else {
            lset clusters $found [concat [lindex $clusters $found] [list $item]]
        }
    }
    # The port registers and their gates share one tap wherever they lie along the pins, so that
    # their spread stays within the port budget.
    if {[llength $port]} { lappend clusters $port }
    foreach cluster $clusters {
        set pins [lmap item $cluster {lindex $item 0}]
        set x [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / [llength $cluster]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 2}]] / [llength $cluster]}]
        insert_buffer -load_pins $pins -buffer_cell $::env(CTS_ROOT_BUFFER) -location [list $x $y] \
            -buffer_name report_clock_tap -net_name report_clock
        puts [format "cts: %d report arbiter clock pins on a tap at (%.0f, %.0f) um" [llength $pins] $x $y]
    }
}

# clock trees of clk and smp_clk
# The SRAM clock pins are sinks of the slice trees like any register, so that the half-cycle read
# path sees the same insertion delay at the macro and at its capture register.
set start [clock seconds]
estimate_parasitics -placement
if {$::env(CLOCK_TOP) eq "designed"} {
    source $::env(FLOW_DIR)/clock_top.tcl
} else {
    clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
        {*}$::env(CTS_TOOL_ARGS)
}

set_propagated_clock [all_clocks]
join_port_clock_gates {rpt_data* rpt_valid rpt_ready}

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
