# Clock arrivals trimmed against the budgets that the tree's placement estimate leaves near their
# limits. Only the sizes of cells already in the tree change.

proc mean_arrival_at {pins {clock clk}} {
    set times {}
    foreach pin $pins {
        set arrival [clock_pin_arrival $pin $clock slow]
        if {[llength $arrival]} { lappend times [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}] }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc clock_register_pins {} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst ref_name] in $::env(SRAM_NAMES)} {
            lappend macros $pin
        } else {
            dict set registers [string map {[ \\[ ] \\]} [get_full_name $inst]] $pin
        }
    }
    list $registers $macros
}

proc pin_driver {pin} {
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $drivers]} { return "" }
    get_cells -of_objects [lindex $drivers 0]
}

# Report port registers without a gate sit behind a chain of delay cells (flow/cts.tcl). The last
# cells of each chain are resized, one swap at a time, towards the gated port registers' mean: on
# n50m's routed wires that took the group from 0.112 to 0.070 ns of spread, against 0.10. Three
# cells and four swaps left f53's two free registers 0.07 ns early, so five and eight are tried.
proc trim_port_clocks {label} {
    lassign [clock_register_pins] registers macros
    set block [ord::get_db_block]
    set gated {}
    set free {}
    foreach port {rpt_data* rpt_valid rpt_ready} {
        foreach name [port_registers $port $registers] {
            if {[clock_gate_of [$block findInst $name]] ne ""} {
                dict set gated $name [dict get $registers $name]
            } else {
                dict set free $name [dict get $registers $name]
            }
        }
    }
    if {![dict size $gated] || ![dict size $free]} return
    set mean [mean_arrival_at [dict values $gated]]
    dict for {name pin} $free {
        set chain {}
        set net [[[$block findInst $name] findITerm CLK] getNet]
        while {[llength $chain] < 5} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![string match *port_clock_delay* [$driver getName]]} break
            lappend chain [get_cells [string map {\\[ [ \\] ]} [$driver getName]]]
            set net [[$driver findITerm A] getNet]
        }
        if {![llength $chain]} continue
        set time [mean_arrival_at [list $pin]]
        # A chain of the smallest cells can still be early (f53b: skid_valid 0.084 ns ahead of the
        # gated mean after every swap), so a smallest cell is added ahead of the register, up to
        # two, and the swaps run again.
        for {set added 0} {$added < 2 && $time < $mean - 0.03} {incr added} {
            set inst [$block findInst $name]
            lassign [$inst getLocation] x y
            set dbu [expr {double([$block getDefUnits])}]
            set buffer [insert_buffer -load_pins [list $pin] -buffer_cell [lindex $::env(CLOCK_TRIM_CELLS) 0] \
                -location [list [expr {$x / $dbu}] [expr {$y / $dbu + 5.0}]] -buffer_name port_clock_delay -net_name port_clock_delay]
            set chain [concat [list $buffer] [lrange $chain 0 3]]
            set time [mean_arrival_at [list $pin]]
        }
        for {set swap 0} {$swap < 8 && abs($time - $mean) > 0.015} {incr swap} {
            set best ""
            set best_time $time
            foreach cell $chain {
                set master [get_property $cell ref_name]
                foreach size $::env(CLOCK_TRIM_CELLS) {
                    if {$size eq $master || [catch {replace_cell $cell $size}]} continue
                    set trial [mean_arrival_at [list $pin]]
                    if {abs($trial - $mean) < abs($best_time - $mean)} { set best [list $cell $size]; set best_time $trial }
                    replace_cell $cell $master
                }
            }
            if {$best eq ""} break
            replace_cell {*}$best
            set time $best_time
        }
        puts [format "%s: port register %s at %.3f ns against the gated mean %.3f ns" $label $name $time $mean]
    }
}

# The worse of a slice's spread and its SRAM offset, each against its trim target
proc slice_clock_score {pins sram_pins} {
    set times [lmap pin $pins { mean_arrival_at [list $pin] }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set offset 0.0
    foreach pin $sram_pins { set offset [expr {max($offset, abs([mean_arrival_at [list $pin]] - $mean))}] }
    expr {max($spread / $::env(SLICE_CLOCK_SPREAD_TRIM), $offset / $::env(SRAM_CLOCK_OFFSET_TRIM))}
}

# the three latest register pins, every SRAM clock pin later than the registers' mean, and every
# SRAM clock pin earlier than it by more than the offset target (f53: slice 0's tone store came
# 0.33 ns early, and only resizing its own branch could move it)
proc latest_clock_pins {pins sram_pins} {
    set times [lsort -real -index 1 [lmap pin $pins { list $pin [mean_arrival_at [list $pin]] }]]
    set mean [expr {[tcl::mathop::+ {*}[lmap item $times { lindex $item 1 }]] / [llength $times]}]
    set latest [lmap item [lrange $times end-2 end] { lindex $item 0 }]
    foreach pin $sram_pins {
        set time [mean_arrival_at [list $pin]]
        if {$time > $mean || $mean - $time > $::env(SRAM_CLOCK_OFFSET_TRIM)} { lappend latest $pin }
    }
    return $latest
}

# Each slice's spread and SRAM offsets, by the sizes of the clock buffers that drive its latest
# pins and of their parents. A swap counts by the worse of the two over the whole slice, since a
# larger buffer loads its parent and delays its siblings. Done on the extracted wires, the swaps
# made things worse, because the resized buffers' nets were routed again on longer paths (r12b:
# slice 1 from 1.22 to 1.29 of its target after two rounds), so this runs at global route, ahead
# of detailed routing.
proc trim_slice_clocks {label} {
    lassign [clock_register_pins] registers macros
    set slices {}
    set srams {}
    dict for {name pin} $registers {
        if {[regexp {^g_slice\[([0-9])\]} [get_full_name $pin] -> slice]} { dict lappend slices $slice $pin }
    }
    foreach pin $macros {
        regexp {^g_slice\[([0-9])\]} [get_full_name $pin] -> slice
        dict lappend srams $slice $pin
    }
    dict for {slice pins} $slices {
        set score [slice_clock_score $pins [dict get $srams $slice]]
        puts [format "%s: slice %d clock score %.3f before trimming" $label $slice $score]
        for {set swap 0} {$swap < 6 && $score > 1.0} {incr swap} {
            set candidates {}
            foreach pin [latest_clock_pins $pins [dict get $srams $slice]] {
                set driver [pin_driver $pin]
                if {$driver eq ""} continue
                dict set candidates [get_full_name $driver] $driver
                set input [get_pins -of_objects $driver -filter "direction == input"]
                if {[llength $input] != 1} continue
                set parent [pin_driver $input]
                if {$parent ne ""} { dict set candidates [get_full_name $parent] $parent }
            }
            set best ""
            set best_score $score
            foreach cell [dict values $candidates] {
                set master [get_property $cell ref_name]
                if {![string match *clkbuf* $master]} continue
                foreach size $::env(CTS_BUFFERS) {
                    if {$size eq $master || [catch {replace_cell $cell $size}]} continue
                    set trial [slice_clock_score $pins [dict get $srams $slice]]
                    if {$trial < $best_score - 0.005 && [trim_slew_ok $cell]} { set best [list $cell $size]; set best_score $trial }
                    replace_cell $cell $master
                }
            }
            if {$best eq ""} break
            replace_cell {*}$best
            set score $best_score
            puts [format "%s: slice %d clock trim %s to %s, score %.3f" $label $slice [get_full_name [lindex $best 0]] \
                [lindex $best 1] $score]
        }
    }
}

# The ingress port registers on smp_clk, by the sizes of the clock buffers that drive the three
# latest and three earliest of them and of their parents, while their spread exceeds its trim
# target. At the tree f53's spread was 0.026 ns, and on the routed wires 0.164 ns, because the
# leaves of the registers that the placer pushed down into slice 1's channel detoured.
proc trim_ingress_clocks {label} {
    set registers {}
    foreach pin [all_registers -clock_pins] {
        dict set registers [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]] $pin
    }
    set pins {}
    foreach port {smp_data* smp_valid smp_carrier* smp_cfg smp_frame} {
        foreach name [port_registers $port $registers] { lappend pins [dict get $registers $name] }
    }
    if {![llength $pins]} { error "$label: no ingress port registers found" }
    set spread [ingress_clock_spread $pins]
    puts [format "%s: ingress port clock spread %.3f ns before trimming" $label $spread]
    for {set swap 0} {$swap < 6 && $spread > $::env(PORT_CLOCK_SPREAD_TRIM)} {incr swap} {
        set times [lsort -real -index 1 [lmap pin $pins { list $pin [mean_arrival_at [list $pin] smp_clk] }]]
        set candidates {}
        # Every buffer above them counts, since the late leaves of f53 shared a parent three
        # levels up with the bulk of the group.
        foreach item [concat [lrange $times 0 2] [lrange $times end-2 end]] {
            set pin [lindex $item 0]
            for {set level 0} {$level < 8} {incr level} {
                set driver [pin_driver $pin]
                if {$driver eq "" || ![string match *clkbuf* [get_property $driver ref_name]]} break
                dict set candidates [get_full_name $driver] $driver
                set pin [get_pins -of_objects $driver -filter "direction == input"]
                if {[llength $pin] != 1} break
            }
        }
        set best ""
        set best_spread $spread
        foreach cell [dict values $candidates] {
            set master [get_property $cell ref_name]
            if {![string match *clkbuf* $master]} continue
            foreach size [concat $::env(CLOCK_TRIM_CELLS) $::env(CTS_BUFFERS)] {
                if {$size eq $master || [catch {replace_cell $cell $size}]} continue
                set trial [ingress_clock_spread $pins]
                if {$trial < $best_spread - 0.005 && [trim_slew_ok $cell]} { set best [list $cell $size]; set best_spread $trial }
                replace_cell $cell $master
            }
        }
        if {$best eq ""} break
        replace_cell {*}$best
        set spread $best_spread
        puts [format "%s: ingress clock trim %s to %s, spread %.3f ns" $label [get_full_name [lindex $best 0]] \
            [lindex $best 1] $spread]
    }
}

# A trimmed buffer must still drive its net: the slew at each of its loads stays within
# CLOCK_TRIM_MAX_SLEW. Without this, the route stage of e1 took the root buffer of smp_clk, on a
# net of 568 um, down to a clkbuf_1, and its loads ended at three times their slew limit.
proc trim_slew_ok {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -of_objects $pin]
        if {$net eq ""} continue
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            if {[get_property $load slew_max] > $::env(CLOCK_TRIM_MAX_SLEW)} { return 0 }
        }
    }
    return 1
}

proc ingress_clock_spread {pins} {
    set times [lmap pin $pins { mean_arrival_at [list $pin] smp_clk }]
    expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}
