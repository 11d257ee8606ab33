# Top of the clk tree: trunk, slice taps and top taps by coordinates, leaf clusters by the tree builder

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set head_cell sky130_fd_sc_hd__clkbuf_8
set tap_most 900
set tap_span 700.0
set tap_least 100
set gate_loads 24
set foot_taps 4

proc microns {value} { expr {$value / $::dbu} }

proc sta_pin {iterm} {
    get_pins "[string map {\\[ [ \\] ]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
        set weight 1
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            set weight [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
        }
        lappend sinks [list $iterm [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                           [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $weight]
    }
    return $sinks
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# macro outlines with their halo, which no tree cell may sit in
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[microns [$box xMin]] - $::env(MACRO_HALO)}] [expr {[microns [$box yMin]] - $::env(MACRO_HALO)}] \
                              [expr {[microns [$box xMax]] + $::env(MACRO_HALO)}] [expr {[microns [$box yMax]] + $::env(MACRO_HALO)}]]
}

proc clear_of_macros {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
        set best [lindex [lsort -command {apply {{a b} {expr {abs([lindex $a 0]) + abs([lindex $a 1]) < abs([lindex $b 0]) + abs([lindex $b 1]) ? -1 : 1}}}} $moves] 0]
        set x [expr {$x + [lindex $best 0]}]
        set y [expr {$y + [lindex $best 1]}]
    }
    list $x $y
}

# One buffer in front of the given pins, all on one net, at a place in microns
proc place_buffer {pins cell x y name} {
    lassign [clear_of_macros $x $y] x y
    set buffer [insert_buffer -load_pins $pins -buffer_cell $cell -location [list $x $y] \
        -buffer_name $name -net_name $name]
    set inst [$::block findInst [get_full_name $buffer]]
    lappend ::tree_cells $inst
    return $inst
}

proc buffer_input {inst} { sta_pin [$inst findITerm A] }

# Zones of the column: the north band, the upper row's channels, between the rows, the lower row's
# channels
set band_floor [expr {[microns [$core yMax]] - $::env(NORTH_BAND)}]
set row_floor 1e9
set row_ceiling 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[string match *u_tone_mem* [$inst getName]]} { set row_floor [expr {min($row_floor, [microns [$box yMin]])}] }
    if {[string match *u_acc_mem0* [$inst getName]]} { set row_ceiling [expr {max($row_ceiling, [microns [$box yMax]])}] }
}

# the foot of the upper row's channels, under the lowest macro of the row
set foot_y $band_floor
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bottom [microns [[$inst getBBox] yMin]]
    if {$bottom > $row_ceiling} { set foot_y [expr {min($foot_y, $bottom - $::env(MACRO_HALO) - 10)}] }
}

proc zone_of {y} {
    if {$y >= $::band_floor} { return north }
    if {$y >= $::row_floor} { return upper }
    if {$y >= $::row_ceiling} { return between }
    return lower
}

proc group_weight {sinks} { tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 3 }] }

# Sinks cut at the median of the longer side until a group is small and compact enough for one tap
proc split_sinks {sinks} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set weight [group_weight $sinks]
    if {[llength $sinks] < 2 || ($weight <= $::tap_most && max($width, $height) <= $::tap_span)} { return [list $sinks] }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half 0
    set count 0
    foreach sink $sorted {
        if {$count + [lindex $sink 3] > $weight / 2 && $half > 0} break
        incr count [lindex $sink 3]
        incr half
    }
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]
}

# Taps of one gated net. Its sinks are cut by zone and then at the median of the longer side until
# a group is small and compact enough for one tap, and each group of some size gets a tap at the
# sink nearest its centre. Every sink then moves to its nearest tap. A tap above the foot of the
# upper row is fed by a head beside the source and a buffer halfway along the path down the
# channel under the source and across; taps below it share a buffer at the channel's foot, four to
# a buffer, so that a channel carries few clock nets and every tap is three cells below the source.
# Gates with trees of their own get taps apart, since their registers come later than the rest of
# a tap by their own tree.
proc build_taps {source_inst net prefix} {
    lassign [inst_centre $source_inst] source_x source_y
    set sinks {}
    set large {}
    foreach sink [net_sinks $net] {
        if {[lindex $sink 3] > $::gate_loads} { lappend large $sink } else { lappend sinks $sink }
    }
    set zones {}
    foreach sink $sinks {
        dict lappend zones [zone_of [lindex $sink 2]] $sink
    }
    set points {}
    dict for {zone members} $zones {
        foreach group [split_sinks $members] {
            if {[group_weight $group] < $::tap_least} continue
            set mean_x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
            set mean_y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
            set nearest [lindex [lsort -command {apply {{a b} {expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}}}} \
                [lmap sink $group { list [expr {abs([lindex $sink 1] - $mean_x) + abs([lindex $sink 2] - $mean_y)}] {*}[lrange $sink 1 2] }]] 0]
            lappend points [list $zone {*}[lrange $nearest 1 2]]
        }
    }
    if {![llength $points]} { set points [list [list north $source_x $source_y]] }

    set members {}
    foreach sink $sinks {
        lassign $sink - x y
        set best 0
        set best_distance 1e12
        foreach point $points index [lsearch -all $points *] {
            set distance [expr {abs($x - [lindex $point 1]) + abs($y - [lindex $point 2])}]
            if {$distance < $best_distance} { set best_distance $distance; set best $index }
        }
        dict lappend members $best $sink
    }
    # gates with trees of their own, on taps of their own by location
    if {[llength $large]} {
        foreach group [split_sinks $large] {
            set mean_x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
            set mean_y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
            lappend points [list gates {*}[clear_of_macros $mean_x $mean_y]]
            dict set members [expr {[llength $points] - 1}] $group
            foreach sink $group { lappend ::large_gates [[lindex $sink 0] getInst] }
        }
    }

    set taps {}
    set feet {}
    dict for {index group} $members {
        lassign [lindex $points $index] zone tap_x tap_y
        set name ${prefix}_tap$index
        set tap [place_buffer [lmap sink $group { sta_pin [lindex $sink 0] }] $::trunk_cell $tap_x $tap_y $name]
        lappend taps [driven_net $tap]
        dict set ::balance_points [[driven_net $tap] getName] $tap
        puts [format "clock top: %s %s tap %d, %d sinks, %d registers, at (%.0f, %.0f), %.0f um from the source" \
            $prefix $zone $index [llength $group] [group_weight $group] $tap_x $tap_y \
            [expr {abs($tap_x - $source_x) + abs($tap_y - $source_y)}]]

        # Taps under the upper row share buffers at the foot of the channel, on each side.
        if {$tap_y < $::foot_y} {
            dict lappend feet [expr {$tap_x < $source_x ? "west" : "east"}] $tap
            continue
        }
        set drop [expr {abs($tap_y - $source_y)}]
        set length [expr {$drop + abs($tap_x - $source_x)}]
        if {$length / 2 <= $drop} {
            set mid_x $source_x
            set mid_y [expr {$source_y + ($tap_y < $source_y ? -1 : 1) * $length / 2}]
        } else {
            set mid_x [expr {$source_x + ($tap_x < $source_x ? -1 : 1) * ($length / 2 - $drop)}]
            set mid_y $tap_y
        }
        set mid [place_buffer [list [buffer_input $tap]] $::trunk_cell $mid_x $mid_y ${prefix}_mid$index]
        place_buffer [list [buffer_input $mid]] $::head_cell $source_x [expr {$source_y - 6}] ${prefix}_head$index
    }
    dict for {side members} $feet {
        set members [lsort -command {apply {{a b} {expr {[lindex [inst_centre $a] 0] < [lindex [inst_centre $b] 0] ? -1 : 1}}}} $members]
        for {set first 0} {$first < [llength $members]} {incr first $::foot_taps} {
            set shared [lrange $members $first [expr {$first + $::foot_taps - 1}]]
            set mid [place_buffer [lmap tap $shared { buffer_input $tap }] $::trunk_cell $source_x $::foot_y ${prefix}_foot_$side$first]
            place_buffer [list [buffer_input $mid]] $::head_cell $source_x [expr {$source_y - 6}] ${prefix}_head_$side$first
        }
    }
    return $taps
}

set tree_cells {}
set trunk_nets {}
set balance_points {}
set large_gates {}

# trunk
# The root sits under the pin and drives the centre of the north band, above slice 1's gate and
# midway between the outer gates. There each slice gate and the top group get a head, and the heads
# of the outer slices drive about 1,040 um of wire along the band.
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set band_y [expr {[microns [$core yMax]] - 12.0}]
set root [place_buffer [lmap sink [net_sinks $clock_net] { sta_pin [lindex $sink 0] }] $trunk_cell $pin_x $band_y clk_root]
set slice_gates {}
for {set slice 0} {$slice < 3} {incr slice} {
    lappend slice_gates [$block findInst "g_slice\\\[$slice\\\].u_slice_cg.u_cell"]
}
set gate_xs [lmap gate $slice_gates { lindex [inst_centre $gate] 0 }]
set centre_x [expr {([tcl::mathfunc::min {*}$gate_xs] + [tcl::mathfunc::max {*}$gate_xs]) / 2}]
lappend trunk_nets [driven_net $root]

# Top registers and gates behind a buffer that stands in for a slice gate, beside slice 1's gate,
# so that their taps see the same depth as a slice's.
set top_pins {}
foreach sink [net_sinks [driven_net $root]] {
    if {[[lindex $sink 0] getInst] ni $slice_gates} { lappend top_pins [sta_pin [lindex $sink 0]] }
}
lassign [inst_centre [lindex $slice_gates 1]] gate_x gate_y
set top_source [place_buffer $top_pins $trunk_cell [expr {$gate_x + 20}] $gate_y clk_top]
set head [place_buffer [list [buffer_input $top_source]] $trunk_cell $centre_x $band_y clk_top_head]
lappend trunk_nets [driven_net $head]

foreach gate $slice_gates slice {0 1 2} {
    set head [place_buffer [list [sta_pin [$gate findITerm CLK]]] $trunk_cell $centre_x $band_y clk_slice${slice}_head]
    lappend trunk_nets [driven_net $head]
}

# taps
set tap_nets {}
foreach gate $slice_gates slice {0 1 2} {
    lappend tap_nets {*}[build_taps $gate [[$gate findITerm GCLK] getNet] clk_slice$slice]
}
lappend tap_nets {*}[build_taps $top_source [driven_net $top_source] clk_top]

# The trunk from the pin to the slice gates on met3 and met4 at twice the width and spacing. The
# nets from the gates to the taps keep the default rule: each slice sends 15 to 20 of them down the
# channel under its gate, and with the wide rule the trial route overflowed 607 gcell edges there,
# against 134 with the stock tree.
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }

# leaves
# The gates under the taps are left out of the list, so that each tap's tree reaches through them
# and balances their registers against those that the tap drives directly. A gate's own net then
# gets no buffers, which serves the inferred gates of 17 registers or fewer. A gate with more
# registers gets a tree of its own: the merged report port gates drive 64 registers each. Listing
# every gate's net instead left each subtree unbalanced against its tap, 2 ns of spread in a slice.
set gated_nets [lmap gate $large_gates { [driven_net $gate] getName }]
puts "clock top: [llength $tree_cells] trunk and tap cells, [llength $tap_nets] taps, [llength $gated_nets] gates with trees of their own"
clock_tree_synthesis -clk_nets [concat [lmap net $tap_nets { $net getName }] $gated_nets [[[$block findBTerm smp_clk] getNet] getName]] \
    -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) {*}$::env(CTS_TOOL_ARGS)

# tap balance
# Each tap's tree is built on its own and the top group has no slice gate, so the taps whose
# registers come early get delay cells ahead of their driver, in steps, until they come within
# half a step of the latest tap.
proc tap_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *clkbuf* $master] || [string match *dlclkp* $master]} {
            set next [driven_net $inst]
            if {$next ne "NULL"} { lappend pins {*}[tap_registers $next] }
        } else {
            lappend pins [sta_pin $iterm]
        }
    }
    return $pins
}

proc tap_arrival {pins} {
    set step [expr {max(1, [llength $pins] / 40)}]
    set times {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        set arrival [clock_pin_arrival [lindex $pins $index] clk slow]
        if {[llength $arrival]} { lappend times [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}] }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tap_pins {}
dict for {name point} $balance_points { dict set tap_pins $name [tap_registers [driven_net $point]] }
set added_cells {}
set before {}
for {set round 0} {$round < 4} {incr round} {
    set arrivals {}
    dict for {name pins} $tap_pins { dict set arrivals $name [tap_arrival $pins] }
    if {$round == 0} { set target [tcl::mathfunc::max {*}[dict values $arrivals]] }
    puts [format "clock top: balance round %d, taps from %.3f to %.3f ns against %.3f ns" $round \
        [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $target]
    set added 0
    dict for {name time} $arrivals {
        # each tap's step as its own cells gave it
        set step $::env(CLOCK_BALANCE_STEP)
        if {[dict exists $added_cells $name] && [dict get $added_cells $name] > 0} {
            set step [expr {min(0.4, max(0.1, ($time - [dict get $before $name]) / [dict get $added_cells $name]))}]
        }
        set count [expr {max(0, int(round(($target - $time) / $step)))}]
        dict set before $name $time
        dict set added_cells $name $count
        set point [dict get $balance_points $name]
        set input [buffer_input $point]
        lassign [inst_centre $point] x y
        for {set index 0} {$index < $count} {incr index} {
            set cell [place_buffer [list $input] $::env(CLOCK_BALANCE_CELL) $x [expr {$y + 3}] clk_delay]
            set input [buffer_input $cell]
            incr added
        }
    }
    if {!$added} break
    estimate_parasitics -placement
}
set_dont_touch [lmap inst $tree_cells { string map {\\[ [ \\] ]} [$inst getName] }]
