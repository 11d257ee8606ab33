# Clock arrival at the register groups of prd: each slice, its SRAM clock pins, the port
# registers of the ingress and the report path, and the rest of the top

# Early and late arrival of the rising edge at a clock pin, or nothing if no clock reaches it.
proc clock_pin_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return {} }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return {} }
    list $early $late
}

# Registers within a few cells of a port, walking through logic. Buffers and inverters count
# for no level, because repair strings up to five of them between a port and its register. A port
# that reaches no register stops the run, so that a group can't lose its members unseen. The walk
# stops at clock gates, whose latches capture the enable, unless asked to pass them.
proc port_registers {port_pattern registers {through_gates 0}} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        if {![string match $port_pattern [$bterm getName]]} continue
        set output [expr {[$bterm getIoType] eq "OUTPUT"}]
        set reached 0
        set queue [list [list [$bterm getNet] 0]]
        set seen {}
        while {[llength $queue]} {
            lassign [lindex $queue 0] net depth
            set queue [lrange $queue 1 end]
            if {[dict exists $seen [$net getId]]} continue
            dict set seen [$net getId] 1
            foreach iterm [$net getITerms] {
                if {$output != [$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set name [$inst getName]
                if {[dict exists $registers $name]} {
                    dict set found $name 1
                    incr reached
                    continue
                }
                # A clock gate captures its enable itself: the registers behind it are not
                # reached through data.
                if {[[$inst getMaster] isBlock]} continue
                if {!$through_gates && [string match *dlclkp* [[$inst getMaster] getName]]} continue
                set next_depth [expr {[regexp {__(clk)?(buf|inv|dlygate)} [[$inst getMaster] getName]] ? $depth : $depth + 1}]
                if {$next_depth >= 4} continue
                foreach other [$inst getITerms] {
                    if {$output == [$other isOutputSignal]} continue
                    if {[[$other getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
                    if {[$other getNet] ne "NULL"} { lappend queue [list [$other getNet] $next_depth] }
                }
            }
        }
        if {!$reached} { error "port [$bterm getName] reaches no register" }
    }
    dict keys $found
}

# The clock gate ahead of a register, through clock buffers, or nothing
proc clock_gate_of {inst} {
    for {set depth 0} {$depth < 12} {incr depth} {
        set clock_in ""
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {CLK A}} { set clock_in $iterm }
        }
        if {$clock_in eq "" || [$clock_in getNet] eq "NULL"} { return "" }
        set driver ""
        foreach iterm [[$clock_in getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match *dlclkp* $master]} { return $driver }
        if {![string match *clkbuf* $master]} { return "" }
        set inst $driver
    }
    return ""
}

proc report_clock_arrivals {file} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock_pins] {
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {[get_property $inst ref_name] in $::env(SRAM_NAMES)} {
            lappend macros $pin
        } else {
            dict set registers $name $pin
        }
    }
    # the odb names carry escapes that the timer drops
    set escaped {}
    dict for {name pin} $registers { dict set escaped [string map {[ \\[ ] \\]} $name] $pin }

    set groups {}
    foreach port {smp_data* smp_valid smp_carrier* smp_cfg smp_frame} {
        foreach name [port_registers $port $escaped] { dict set groups ingress_ports $name [dict get $escaped $name] }
    }
    foreach port {rpt_data* rpt_valid rpt_ready} {
        foreach name [port_registers $port $escaped] { dict set groups report_ports $name [dict get $escaped $name] }
    }
    dict for {name pin} $registers {
        if {[regexp {^g_slice\[([0-9])\]} $name -> slice]} {
            dict set groups slice_$slice $name $pin
        } else {
            dict set groups top $name $pin
        }
    }
    foreach pin $macros {
        regexp {^g_slice\[([0-9])\]} [get_full_name $pin] -> slice
        dict set groups sram_$slice [get_full_name $pin] $pin
    }

    set out [open $file w]
    puts $out [format "%-14s %-8s %-6s %6s %8s %8s %8s %8s" group clock corner pins mean min max spread]
    foreach corner {slow fast} {
        foreach group [lsort [dict keys $groups]] {
            foreach clock {clk smp_clk} {
                set times {}
                dict for {name pin} [dict get $groups $group] {
                    set arrival [clock_pin_arrival $pin $clock $corner]
                    if {[llength $arrival]} { lappend times [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}] }
                }
                if {![llength $times]} continue
                set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                set least [tcl::mathfunc::min {*}$times]
                set most [tcl::mathfunc::max {*}$times]
                puts $out [format "%-14s %-8s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $group $clock $corner \
                    [llength $times] $mean $least $most [expr {$most - $least}]]
            }
        }
    }
    close $out
    set text [open $file]
    puts [read $text]
    close $text
}

# Mean rising-edge arrival of a clock at a sample of its registers, macros left out
proc mean_register_arrival {clock corner {sample 200}} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] in $::env(SRAM_NAMES)} continue
        lappend pins $pin
    }
    set step [expr {max(1, [llength $pins] / $sample)}]
    set times {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        set arrival [clock_pin_arrival [lindex $pins $index] $clock $corner]
        if {[llength $arrival]} { lappend times [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}] }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc report_corner_slack {corner} {
    foreach side {max min} {
        with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -format end -group_path_count 1]
        puts "corner $corner $side:"
        puts $text
    }
}
