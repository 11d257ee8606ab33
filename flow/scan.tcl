# Scan insertion of prd on the database
#
# scan_swap runs after the floorplan: every flip-flop becomes its scan twin. The clock gates that
# synthesis infers for registers with enables take scan_en on their test enable, so that the
# netlist keeps the RTL's function whenever scan_en is 0 (capture, or test_mode held high).
# Synthesis writes them with the test enable tied low or open. The RTL's slice gates already take
# test_mode on their test enable and are left as they are. scan_stitch runs after a first global placement and
# links the flops into balanced chains by location.

proc scan_twin {master} {
    set name [$master getName]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $name -> prefix cell]} { return "" }
    set twin [[ord::get_db] findMaster ${prefix}s$cell]
    if {$twin eq "NULL"} { error "no scan twin for $name" }
    return $twin
}

proc is_scan_flop {master} {
    regexp {^sky130_fd_sc_hd__se?df[a-z]+_[0-9]+$} [$master getName]
}

# Replaces an instance by one of another master under the same name, pin by pin.
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$new findITerm $pin] connect $net
    }
    return $new
}

proc tie_driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set flops 0
    set inferred 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[set twin [scan_twin $master]] ne ""} {
            replace_master $inst $twin
            incr flops
        } elseif {[regexp {^sky130_fd_sc_hd__dlclkp_([0-9]+)$} $name -> size]} {
            set inst [replace_master $inst [$db findMaster sky130_fd_sc_hd__sdlclkp_$size]]
            [$inst findITerm SCE] connect $scan_enable
            incr inferred
        } elseif {[string match sky130_fd_sc_hd__sdlclkp_* $name]} {
            set enable [$inst findITerm SCE]
            if {[$enable getNet] eq "NULL" || [tie_driven [$enable getNet]]} {
                $enable disconnect
                $enable connect $scan_enable
                incr inferred
            }
        }
    }
    puts "scan: $flops flip-flops swapped, $inferred inferred clock gates held open by scan_en"
}

# Follows a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} { set next $input; break }
        }
        if {$next eq ""} { return "" }
        set net [$next getNet]
    }
    return ""
}

proc driver_inst {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# A flop that samples another clock's flop, a port or a constant is a synchronizer's first stage.
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 1 }
    set driver [driver_inst $net]
    for {set depth 0} {$depth < 4 && $driver ne ""} {incr depth} {
        set master [$driver getMaster]
        if {[string match *conb* [$master getName]]} { return 1 }
        if {[is_scan_flop $master]} {
            return [expr {[clock_port [$driver findITerm CLK]] ne $domain}]
        }
        if {![regexp {__(buf|clkbuf)_} [$master getName]]} { return 0 }
        set driver [driver_inst [[$driver findITerm A] getNet]]
    }
    return 0
}

# The flop that a synchronizer's first stage feeds, or "" if it feeds anything else as well.
proc next_stage {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { return "" }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    if {[$load getMTerm] eq "NULL" || [[$load getMTerm] getName] ne "D"} { return "" }
    if {![is_scan_flop [[$load getInst] getMaster]]} { return "" }
    return [$load getInst]
}

# A synchronizer's first stage may feed its second stage and nothing else, so the chain takes
# the second stage right after the first: the scan path then runs on the functional wire.
proc keep_stages_together {members} {
    set position {}
    set index 0
    foreach item $members {
        dict set position [[lindex $item 3] getName] $index
        incr index
    }
    set follow {}
    foreach item $members {
        lassign $item group row along inst domain
        if {![first_stage $inst $domain]} continue
        set next [next_stage $inst]
        if {$next ne "" && [dict exists $position [$next getName]]} {
            dict set follow [$inst getName] [$next getName]
        }
    }
    set moved [dict values $follow]
    set ordered {}
    foreach item $members {
        set name [[lindex $item 3] getName]
        if {$name in $moved} continue
        lappend ordered $item
        while {[dict exists $follow $name]} {
            set name [dict get $follow $name]
            lappend ordered [lindex $members [dict get $position $name]]
        }
    }
    return $ordered
}

proc center_um {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc connect_new_net {from_iterm to_iterm name} {
    set net [$from_iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $from_iterm connect $net
    }
    $to_iterm connect $net
    return $net
}

proc scan_stitch {chain_count lockup_cell buffer_cell} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set band [expr {$::env(NORTH_BAND)}]

    # flops by clock, edge and place
    set flops {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop [$inst getMaster]]} continue
        set domain [clock_port [$inst findITerm CLK]]
        if {$domain eq ""} { error "scan: no clock port found for [$inst getName]" }
        set falling [string match *df*n_* [[$inst getMaster] getName]]
        lassign [center_um $inst] x y
        lappend flops [list $inst $domain $falling $x $y]
    }
    set total [llength $flops]

    # Chains take vertical strips of equal flop count, and run through each strip in a
    # serpentine of horizontal bands, so that each chain stays local and short.
    set by_x [lsort -real -index 3 $flops]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set strip [lrange $by_x $first $last]
        set ordered {}
        foreach item $strip {
            lassign $item inst domain falling x y
            set row [expr {int($y / $band)}]
            set along [expr {$row % 2 ? -$x : $x}]
            # sample-clock flops first, then core flops; falling-edge flops ahead of rising ones
            set group [expr {($domain eq "clk" ? 2 : 0) + ($falling ? 0 : 1)}]
            lappend ordered [list $group $row $along $inst $domain]
        }
        set ordered [lsort -real -index 2 $ordered]
        set ordered [lsort -integer -decreasing -index 1 $ordered]
        set ordered [lsort -integer -index 0 $ordered]
        lappend chains $ordered
    }

    set lockups 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set members [keep_stages_together [lindex $chains $chain]]

        # a chain must not end on a synchronizer's first stage
        set last_index [expr {[llength $members] - 1}]
        for {set index $last_index} {$index >= 0} {incr index -1} {
            lassign [lindex $members $index] group row along inst domain
            if {![first_stage $inst $domain]} break
        }
        if {$index != $last_index} {
            set item [lindex $members $index]
            set members [lreplace $members $index $index]
            lappend members $item
        }

        set previous_q [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set previous_domain ""
        set previous_clock ""
        set position 0
        foreach item $members {
            lassign $item group row along inst domain
            set data_in [$inst findITerm SCD]
            [$inst findITerm SCE] connect $scan_enable
            if {$previous_domain ne "" && $domain ne $previous_domain} {
                # lockup latch, open while the launching clock is low
                set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_$chain\_$position"]
                [$latch findITerm D] connect $previous_q
                [$latch findITerm GATE_N] connect $previous_clock
                set previous_q [odb::dbNet_create $block "scan_lockup_$chain\_$position\_q"]
                [$latch findITerm Q] connect $previous_q
                lassign [center_um $inst] x y
                $latch setLocation [expr {round($x * [$block getDefUnits])}] [expr {round($y * [$block getDefUnits])}]
                $latch setPlacementStatus PLACED
                incr lockups
            }
            $data_in connect $previous_q
            set q [$inst findITerm Q]
            if {[$q getNet] eq "NULL"} {
                $q connect [odb::dbNet_create $block "scan_chain_$chain\_$position"]
            }
            set previous_q [$q getNet]
            set previous_domain $domain
            set previous_clock [[$inst findITerm CLK] getNet]
            incr position
        }

        # scan output: the RTL ties it low, so the tie is taken off and a buffer drives the port
        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set old [$iterm getInst]
                $iterm disconnect
                if {![string match *conb* [[$old getMaster] getName]]} { odb::dbInst_destroy $old }
            }
        }
        set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous_q
        [$buffer findITerm X] connect $port_net
        lassign [center_um [lindex $members end 3]] x y
        $buffer setLocation [expr {round($x * [$block getDefUnits])}] [expr {round($y * [$block getDefUnits])}]
        $buffer setPlacementStatus PLACED
        puts "scan: chain $chain holds [llength $members] flops"
    }
    puts "scan: $total flops in $chain_count chains, $lockups lockup latches"
}

# Buffer tree for a static test input (scan_en, test_mode): the loads are taken in serpentine
# order over bands of the die and grouped by fanout, level by level, with each buffer at the
# centre of its group. Left to repair, such a net became a chain of over 30 buffers.
proc scan_buffer_tree {port fanout buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set master [[ord::get_db] findMaster $buffer_cell]
    set root [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set level 0
    while {[llength $loads] > $fanout} {
        set ordered {}
        foreach iterm $loads {
            lassign [center_um [$iterm getInst]] x y
            set row [expr {int($y / 100.0)}]
            lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $iterm]
        }
        set ordered [lsort -real -index 1 $ordered]
        set ordered [lsort -integer -index 0 $ordered]
        set inputs {}
        set count [llength $ordered]
        set groups [expr {($count + $fanout - 1) / $fanout}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $ordered [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
            set name "${port}_tree_${level}_$group"
            # The buffer and its output net need names of their own, or a netlist module would
            # declare one name twice.
            set buffer [odb::dbInst_create $block $master "${name}_buffer"]
            set net [odb::dbNet_create $block $name]
            [$buffer findITerm X] connect $net
            set sum_x 0.0
            set sum_y 0.0
            foreach item $members {
                set iterm [lindex $item 2]
                lassign [center_um [$iterm getInst]] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                $iterm disconnect
                $iterm connect $net
            }
            set size [llength $members]
            $buffer setLocation [expr {round($sum_x / $size * $dbu)}] [expr {round($sum_y / $size * $dbu)}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $root
            lappend inputs [$buffer findITerm A]
        }
        set loads $inputs
        incr level
    }
    puts "scan: $port drives a tree of $level levels"
}
