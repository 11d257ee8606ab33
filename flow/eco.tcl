# ECO on the routed prd: hold, slew and antenna repair at both corners in both modes

source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/extract.tcl

# Endpoints of one scene under a slack, as a dict of pin name and slack.
proc endpoint_slacks {side scene limit {count 1000000} {options {}}} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format end \
        -group_path_count $count -endpoint_path_count 1 -slack_max $limit -digits 3 {*}$options]
    set slacks {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} continue
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} { dict set slacks $pin $slack }
    }
    return $slacks
}

proc report_figures {label} {
    foreach scene $::scenes {
        set line [format "eco: %-7s %-11s" $label $scene]
        foreach side {max min} {
            set worst [tcl::mathfunc::min {*}[dict values [endpoint_slacks $side $scene 1e9 1]]]
            set failing [dict values [endpoint_slacks $side $scene 0]]
            set total [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]
            append line [format "  %s worst %7.3f tns %7.3f ends %4d" \
                [dict get {max setup min hold} $side] $worst $total [llength $failing]]
        }
        with_output_to_variable text [list report_check_types -max_slew -violators -scenes $scene]
        append line [format "  slew %3d" [regexp -all {\(VIOLATED\)} $text]]
        puts $line
    }
}

# Worst slew against its limit over all scenes, as the used share of the limit.
proc worst_slew_share {} {
    set worst 0.0
    foreach scene $::scenes {
        with_output_to_variable text [list report_check_types -max_slew -max_count 1 -scenes $scene -digits 3]
        foreach line [split $text \n] {
            if {[regexp {^\S+\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> limit slew]} {
                set worst [expr {max($worst, $slew / $limit)}]
            }
        }
    }
    return $worst
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

# Placement and connections before a round of edits
proc begin_edits {} {
    set block [ord::get_db_block]
    set ::placed {}
    foreach inst [$block getInsts] {
        dict set ::placed [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus] \
            [$inst getOrient]]
    }
    set ::connected {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set ::connected [$net getName] [net_pins $net]
    }
    global_route -start_incremental
}

# Legalisation moves only new, resized and moved cells, each first put onto the nearest row with
# that row's orientation; every other cell keeps its place and orientation and is locked
# meanwhile. A cell counts as unchanged only with its master and its place: repair removed a
# buffer and gave a new hold buffer the same name elsewhere, which was then locked in the old
# one's place and failed the placement check (DPL-0033 on n50t, hold19554). Nets whose pins were
# added, removed, resized or moved are then routed again from scratch, and the timer gets the new
# wires.
proc move_into_rows {inst} {
    set block [ord::get_db_block]
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_distance 1e18
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box dx] < $width} continue
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best_distance} { set best_distance $distance; set best [list $row_x [$box yMin] [$row getOrient]] }
    }
    if {$best ne ""} {
        $inst setLocation {*}[lrange $best 0 1]
        $inst setOrient [lindex $best 2]
    }
}

proc finish_edits {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![dict exists $::placed $name] || [lindex [dict get $::placed $name] 0] ne [$inst getMaster]
            || [lindex [dict get $::placed $name] 1] ne [$inst getLocation]} {
            move_into_rows $inst
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::placed $name]} continue
        lassign [dict get $::placed $name] master location status orient
        if {$master ne [$inst getMaster] || $location ne [$inst getLocation]} continue
        $inst setOrient $orient
        $inst setPlacementStatus LOCKED
        lappend locked $inst $status
    }
    set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
    detailed_placement
    foreach {inst status} $locked { $inst setPlacementStatus $status }
    check_placement -verbose
    global_connect

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::placed $name]} {
            lassign [dict get $::placed $name] master location
            if {$master eq [$inst getMaster] && $location eq [$inst getLocation]} continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $::connected $name] || [dict get $::connected $name] ne [net_pins $net]} {
            dict set changed $name $net
        }
    }
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [dict size $changed] nets routed again"

    global_route -end_incremental -congestion_report_file $::env(RESULT_DIR)/congestion.rpt
    route_in_detail
    extract_corners $::scenes
}

# Slew as the sign-off's timer reads it: flow/slew_check.tcl in OpenROAD on the present wires and
# the slow corner's SPEF that extract_corners has just written. Returns the pins over the limit
# less ECO_SIGNOFF_SLEW_MARGIN percent. A check that can't run stops the stage.
proc signoff_slew_pins {} {
    set ::env(CHECK_DEF) $::env(RESULT_DIR)/slew_check.def
    set ::env(CHECK_LEFS) [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(SRAM_LEFS)]
    set ::env(CHECK_SPEF) $::env(RESULT_DIR)/slow.spef
    set ::env(CHECK_SLEW_MARGIN) $::env(ECO_SIGNOFF_SLEW_MARGIN)
    set ::env(CHECK_OUT) $::env(RESULT_DIR)/slew_check.txt
    set log $::env(RESULT_DIR)/slew_check.log
    file delete -force $::env(CHECK_OUT) $log
    write_def $::env(CHECK_DEF)
    set status [catch {exec $::env(OPENROAD) -no_init -no_splash -threads $::env(THREADS) -exit \
        $::env(FLOW_DIR)/slew_check.tcl >& $log} message]
    file delete $::env(CHECK_DEF)
    set text [expr {[file exists $log] ? [read [open $log]] : ""}]
    if {$status || ![regexp -line {^slew check: .*$} $text summary] || ![file exists $::env(CHECK_OUT)]} {
        error "eco: the sign-off slew check did not finish: $message (see $log)"
    }
    # every net of the SPEF must be found in the design, or its pins are timed without wires
    if {[regexp -line {^.*STA-1650.*$} $text unfound]} {
        error "eco: the sign-off slew check left nets of the SPEF unannotated: $unfound"
    }
    puts "eco: $summary"
    set pins {}
    foreach line [split [read [open $::env(CHECK_OUT)]] \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^(\S+) ([0-9.]+) ([0-9.]+)$} $line -> pin slew limit]} {
            error "eco: unread line of the slew check: $line"
        }
        lappend pins $pin
    }
    return $pins
}

# The nets of pins that the sign-off's timer reads over the slew limit went round crowded
# channels (eco-3: 2.3 kohm and 0.42 pF between cells 200 um apart). Each gets a length limit
# from its pins' box, which the router keeps to and gives way on last, and loses its wires, so
# that finish_edits routes it again; a net whose box is longer than ECO_SLEW_BUFFER_LENGTH also
# gets a buffer between its driver and its loads.
proc limit_detours {pins} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDefUnits])}]
    foreach pin $pins {
        set slash [string last / $pin]
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
        if {$inst eq "NULL"} { error "eco: no instance for $pin" }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net at $pin" }
        set net [$iterm getNet]
        if {[dict exists $::detours [$net getName]]} continue
        set xs {}
        set ys {}
        foreach other [$net getITerms] {
            set box [[$other getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        set box_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set box_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set hpwl [expr {$box_x + $box_y}]
        set name [$net getName]
        if {$hpwl > $::env(ECO_SLEW_BUFFER_LENGTH)} {
            set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
            set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
            if {[catch {insert_buffer -net [get_nets $name] -buffer_cell $::env(ECO_SLEW_BUFFER) \
                    -location [list $x $y] -buffer_name eco_detour -net_name eco_detour} message]} {
                puts "eco: no buffer on $name: $message"
            } else {
                set hpwl [expr {$hpwl / 2.0}]
            }
        }
        set length [expr {1.5 * $hpwl + 50.0}]
        if {[catch {limit_net_length [get_nets $name] $length} message]} {
            puts "eco: no length limit on $name: $message"
        }
        dict set ::detours $name $length
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        # a pin taken off and put back marks the net as changed for the incremental global route
        $iterm disconnect
        $iterm connect $net
        puts [format "eco: %s over the slew limit at sign-off; net %s, pins' box %.0f um, held to %.0f um" \
            $pin $name $hpwl $length]
    }
}

proc route_in_detail {} {
    set start [clock seconds]
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -output_drc $::env(RESULT_DIR)/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set_thread_count $::env(THREADS)
    puts "eco: detailed route took [expr {[clock seconds] - $start}] s"
}

# Slew and load with a margin, setup, then hold at all four scenes. Hold repair gives no setup
# slack away. As in routing, the scan enable and test mode trees are repaired with case analysis
# lifted.
proc repair_slew_setup_hold {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves
}

source $::env(FLOW_DIR)/clock_trim.tcl
source $::env(PNR_HOOKS)

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $::env(ROUTE_DB)

# Shift mode gets scenes of its own, so that it is timed and repaired as well.
set_mode func
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(SDC_SHIFT)
set_mode shift
set_propagated_clock [all_clocks]
define_scene shift_slow -mode shift -liberty [list $::env(SLOW_LIB) {*}$::env(SRAM_LIBS)]
define_scene shift_fast -mode shift -liberty [list $::env(FAST_LIB) {*}$::env(SRAM_LIBS)]
set_mode func
set scenes {slow fast shift_slow shift_fast}

source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_DELAY_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach item $::env(ROUTE_LAYER_ADJUSTMENTS) {
    lassign [split $item :] layer share
    set_global_routing_layer_adjustment $layer $share
}

# timing on the routed wires
set eco_start [clock seconds]
extract_corners $scenes
report_figures before
check_antennas

remove_fillers

# first round, with the functional ECO of release 1.3's netlist where the layout starts from it
begin_edits
if {$::env(NETLIST_ECO) == 1} { source $::env(FLOW_DIR)/eco/patch.tcl }
trim_port_clocks eco
# The ingress port registers' spread grows once their leaves are routed in detail (f53: 0.078 ns
# at global route, 0.164 ns routed), so their buffers are trimmed again on the extracted wires.
trim_ingress_clocks eco
repair_slew_setup_hold
finish_edits
report_figures round1

# Later rounds for what the new wires still leave, mostly nets that detour round the SRAMs. Slew
# is judged by the sign-off's timer: the layout tool's own reading put pins at up to 2.8 times
# the limit that the sign-off's timer read under 0.8 of it, and rounds spent on those moved setup
# by up to 1.1 ns (eco-3 with this check).
set ::detours {}
for {set round 2} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set missed 0
    foreach scene $scenes {
        incr missed [dict size [endpoint_slacks min $scene 0]]
        incr missed [dict size [endpoint_slacks max $scene 0]]
    }
    set share [worst_slew_share]
    puts [format "eco: round %d, %d setup and hold misses, worst slew at %.2f of its limit" $round $missed $share]
    set over [signoff_slew_pins]
    if {!$missed && ![llength $over]} break
    begin_edits
    limit_detours $over
    repair_slew_setup_hold
    finish_edits
    report_figures round$round
}

# antennas on the routed wires
# The router reads the same antenna rules as the sign-off. A small margin covers the wires that
# the repair's own reroutes add.
repair_antennas $::env(DIODE_CELL) -iterations 3 -ratio_margin $::env(ECO_ANTENNA_MARGIN)
global_connect
route_in_detail
check_antennas -report_file $::env(RESULT_DIR)/antenna.rpt

# The diodes' reroutes can send a net round a channel again: what the sign-off's timer then reads
# over the slew limit is routed again under a length limit, and the antennas are repaired again.
for {set try 1} {$try <= 2} {incr try} {
    extract_corners {slow}
    set over [signoff_slew_pins]
    if {![llength $over]} break
    begin_edits
    limit_detours $over
    finish_edits
    repair_antennas $::env(DIODE_CELL) -iterations 3 -ratio_margin $::env(ECO_ANTENNA_MARGIN)
    global_connect
    route_in_detail
    check_antennas -report_file $::env(RESULT_DIR)/antenna.rpt
}

# Antennas as the sign-off reads them: a pin that still breaks a rule gets a buffer of its own
# beside it, so that only a short wire reaches it.
proc signoff_antenna_pins {} {
    set ::env(CHECK_DEF) $::env(RESULT_DIR)/antenna_check.def
    set ::env(CHECK_LEFS) [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(SRAM_LEFS)]
    set ::env(CHECK_OUT) $::env(RESULT_DIR)/antenna_check.txt
    set log $::env(RESULT_DIR)/antenna_check.log
    file delete -force $::env(CHECK_OUT) $log
    write_def $::env(CHECK_DEF)
    set status [catch {exec $::env(OPENROAD) -no_init -no_splash -threads $::env(THREADS) -exit \
        $::env(FLOW_DIR)/antenna_check.tcl >& $log} message]
    file delete $::env(CHECK_DEF)
    set text [expr {[file exists $log] ? [read [open $log]] : ""}]
    if {$status || ![regexp -line {^antenna check: .*$} $text summary] || ![file exists $::env(CHECK_OUT)]} {
        error "eco: the sign-off antenna check did not finish: $message (see $log)"
    }
    puts "eco: $summary"
    set pins {}
    foreach line [split [read [open $::env(CHECK_OUT)]] \n] {
        if {[string trim $line] ne ""} { lappend pins [string trim $line] }
    }
    return $pins
}

proc buffer_antenna_pins {pins} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDefUnits])}]
    foreach pin $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "eco: no instance for $pin" }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net at $pin" }
        lassign [$iterm getAvgXY] ok x y
        set box [$inst getBBox]
        set x [expr {$x / $dbu}]
        set y [expr {$y / $dbu}]
        # just outside the SRAM's keep-out, on the side of the pin
        if {[[$inst getMaster] isBlock]} {
            set gaps [list [expr {$x - [$box xMin] / $dbu}] [expr {[$box xMax] / $dbu - $x}] \
                           [expr {$y - [$box yMin] / $dbu}] [expr {[$box yMax] / $dbu - $y}]]
            set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
            set step [expr {$::env(MACRO_HALO) + 2.0}]
            switch $side {
                0 { set x [expr {[$box xMin] / $dbu - $step}] }
                1 { set x [expr {[$box xMax] / $dbu + $step}] }
                2 { set y [expr {[$box yMin] / $dbu - $step}] }
                3 { set y [expr {[$box yMax] / $dbu + $step}] }
            }
        }
        set net_name [[$iterm getNet] getName]
        if {[catch {insert_buffer -load_pins [get_pins $pin] -buffer_cell $::env(ECO_ANTENNA_BUFFER) \
                -location [list $x $y] -buffer_name eco_antenna -net_name eco_antenna} message]} {
            error "eco: no buffer ahead of $pin: $message"
        }
        puts [format "eco: %s breaks an antenna rule at sign-off; net %s, buffer placed at (%.1f, %.1f) um" \
            $pin $net_name $x $y]
    }
}

for {set try 1} {$try <= 2} {incr try} {
    set flagged [signoff_antenna_pins]
    if {![llength $flagged]} break
    begin_edits
    buffer_antenna_pins $flagged
    finish_edits
}
if {[llength $flagged] && [llength [signoff_antenna_pins]]} {
    error "eco: pins still break an antenna rule at sign-off's reading"
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# timing on the new wires, both modes at both corners
extract_corners $scenes
report_clock_arrivals $::env(RESULT_DIR)/clock_arrival.rpt
report_design_area
foreach scene $scenes { report_corner_slack $scene }
report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -format end
report_checks -path_delay min -scenes {shift_slow shift_fast} -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_figures after
puts [format "eco: worst slew at %.2f of its limit" [worst_slew_share]]
set over [signoff_slew_pins]
puts "eco: [llength $over] pins over the slew limit less [set ::env(ECO_SIGNOFF_SLEW_MARGIN)]% at sign-off's reading"

# The router's check of the finished layout must find nothing.
detailed_route -check_only -output_drc $::env(RESULT_DIR)/drc.rpt
set violations [regexp -all -line {violation type} [read [open $::env(RESULT_DIR)/drc.rpt]]]
puts "eco: $violations routing violations, took [expr {[clock seconds] - $eco_start}] s"
if {$violations > 0 || [file size $::env(RESULT_DIR)/drc.rpt] > 0} {
    write_db $::env(RESULT_DIR)/prd_violations.odb
    error "detailed route left $violations violations"
}
write_db $::env(RESULT_DIR)/prd.odb
write_def $::env(RESULT_DIR)/prd.def
