# Placement of prd: global placement, scan chains by location, repair, detailed placement

source $::env(FLOW_DIR)/scan.tcl

read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_db $::env(FLOORPLAN_DB)

# The placer's timer takes no set_max_transition on pins, so the SRAM input limit is left out of
# a run-time copy of the constraints. Slew repair still holds the library's limits there.
set sdc_in [open $::env(SDC_FUNC)]
set sdc_out [open $::env(RESULT_DIR)/func.sdc w]
while {[gets $sdc_in line] >= 0} {
    if {[regexp {^\s*set_max_transition\s.*get_pins} $line]} continue
    puts $sdc_out $line
}
close $sdc_in
close $sdc_out
read_sdc $::env(RESULT_DIR)/func.sdc
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# A tie cell beside some cells breaks the kit's npc.2 rule, so it keeps a site free on each side.
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The slice clock gates sit in the north band above the centre of their columns, as the
# specification's clocking section says, and stay fixed there. Left to the placer, slice 0's gate
# went to (422, 1137) um, below its upper SRAM row, and clk's tree took 3.1 ns to reach it: 7.4 ns
# of insertion at ss against the 5.5 ns budget (commit f51ecdf, runs/closure.rst).
proc fix_slice_gates {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set column [expr {([$core xMax] - [$core xMin]) / 3.0}]
    set target_y [expr {[$core yMax] - round($::env(NORTH_BAND) / 2.0 * $dbu)}]
    for {set slice 0} {$slice < 3} {incr slice} {
        set inst [$block findInst "g_slice\\\[$slice\\\].u_slice_cg.u_cell"]
        if {$inst eq "NULL"} { error "place: no clock gate for slice $slice" }
        set width [[$inst getMaster] getWidth]
        set target_x [expr {round([$core xMin] + ($slice + 0.5) * $column)}]
        set row ""
        foreach candidate [$block getRows] {
            set box [$candidate getBBox]
            if {[$box yMin] <= $target_y && $target_y < [$box yMax] && [$box xMin] <= $target_x && $target_x < [$box xMax]} {
                set row $candidate
                break
            }
        }
        if {$row eq ""} { error "place: no row at the clock gate place of slice $slice" }
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        # cells already in that row near the target: taps, and nothing else before placement
        set taken {}
        foreach other [$block getInsts] {
            if {[$other getPlacementStatus] eq "NONE" || [$other getPlacementStatus] eq "UNPLACED"} continue
            set obox [$other getBBox]
            if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
            if {[$obox xMax] < $target_x - 100 * $dbu || [$obox xMin] > $target_x + 100 * $dbu} continue
            lappend taken [list [$obox xMin] [$obox xMax]]
        }
        set x [expr {[$box xMin] + (($target_x - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step < 400} {incr step} {
            set free 1
            foreach span $taken {
                lassign $span a b
                if {$x < $b && $x + $width > $a} { set free 0; break }
            }
            if {$free} break
            incr x $site
        }
        if {!$free} { error "place: no room for the clock gate of slice $slice" }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        puts [format "place: clock gate of slice %d fixed at (%.1f, %.1f) um" $slice \
            [expr {double($x) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}
fix_slice_gates

# Units keep to their regions through both global placements.
source $::env(FLOW_DIR)/regions.tcl
if {[llength $::env(REGION_PLAN)]} {
    set densest [create_unit_regions]
    puts [format "place: densest zone %.1f%%" [expr {100 * $densest}]]
}

# first global placement, to find where the flops lie
set start [clock seconds]
global_placement -density $::env(PLACE_DENSITY) -skip_io
puts "place: first global placement took [expr {[clock seconds] - $start}] s"

if {[llength $::env(ANCHORED_UNITS)] || [llength $::env(COLUMN_UNITS)] || [llength $::env(UNIT_CENTRES)]} {
    set centres {}
    foreach item $::env(UNIT_CENTRES) {
        lassign [split $item :] slice unit x y
        dict set centres "$slice $unit" [list $x $y]
    }
    create_anchored_regions $::env(ANCHORED_UNITS) $::env(ANCHORED_DENSITY) \
        [lmap item $::env(COLUMN_UNITS) { split $item : }] $centres
}
if {$::env(REPORT_REGION_DENSITY) > 0} {
    create_report_region $::env(REPORT_REGION_DENSITY)
}

# scan chains
scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_LOCKUP_CELL) $::env(SCAN_BUFFER_CELL)
scan_buffer_tree scan_en $::env(PLACE_MAX_FANOUT) $::env(SCAN_TREE_CELL)
scan_buffer_tree test_mode $::env(PLACE_MAX_FANOUT) $::env(SCAN_TREE_CELL)
global_connect
set regions_on [expr {[llength $::env(REGION_PLAN)] || [llength $::env(ANCHORED_UNITS)] || [llength $::env(COLUMN_UNITS)]
                       || [llength $::env(UNIT_CENTRES)]
                       || $::env(REPORT_REGION_DENSITY) > 0}]
if {$regions_on} { adopt_new_cells }

# placement again with the chains, then the scan enable tree and slew and load repair
# This pass looks at timing and at the global routes, so that the logic leaves room for the
# SRAM buses in the channels.
set start [clock seconds]
# Regions are closed to cells of no region, so the buffers that timing-driven placement would add
# have no room; with regions it only weights the nets and leaves the netlist alone.
if {$regions_on} {
    global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven -incremental \
        -keep_resize_below_overflow 0
} else {
    global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven -incremental
}
puts "place: second global placement took [expr {[clock seconds] - $start}] s"

if {$regions_on} {
    if {$::env(SLICE_GATE_PLACE) eq "sinks"} { place_slice_gates_at_sinks }
    remove_unit_regions
}

# The north band's partial blockage only guides global placement. Tap cells lie under it, which
# the legality check counts as a fault, so it goes before repair and detailed placement.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

set start [clock seconds]
estimate_parasitics -placement
set_max_fanout $::env(PLACE_MAX_FANOUT) [current_design]
repair_design
puts "place: repair took [expr {[clock seconds] - $start}] s"
set scan_enable [[$block findBTerm scan_en] getNet]
puts "place: scan_en drives [expr {[llength [$scan_enable getITerms]] - 1}] pins after repair"

set start [clock seconds]
detailed_placement
puts "place: detailed placement took [expr {[clock seconds] - $start}] s"
for {set slice 0} {$slice < 3} {incr slice} {
    [$block findInst "g_slice\\\[$slice\\\].u_slice_cg.u_cell"] setPlacementStatus FIRM
}

# setup repair on the placed wires: resizing and buffering only, before the clock tree
set start [clock seconds]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
puts "place: setup repair took [expr {[clock seconds] - $start}] s"

# Each inferred clock gate goes to the centroid of the registers that it drives. Left where the
# placer put it, slice 1's gate of the occasion registers sat 400 um from them, and its two levels of
# buffers made the latest branch of the routed tree (5.71 ns at ss, run v2 in the floorplan record).
if {$::env(GATES_AT_SINKS)} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach sink [[$iterm getNet] getITerms] {
                if {[$sink getInst] eq $inst} continue
                lassign [[$sink getInst] getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {!$count} continue
        $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
        incr moved
    }
    detailed_placement
    puts "place: $moved clock gates moved to the centroid of their registers"
}
# A clock gate whose registers lie on both sides of an SRAM gets a copy for the registers on the
# far side, at their centroid. At 57% (x57) the gates of two groups of slice 2's estimator
# registers, split across slice 2's tone store, sat on its west side; the nets of their trees ran
# round the SRAM (1,299 and 1,165 um of wire for 509 and 476 um of half perimeter) and made the
# slice's four latest registers, 0.08 ns after the next ones. The registers are split in two by
# 2-means on their places; a copy is made where the straight line between the two groups' centroids
# crosses an SRAM or its keep-out and both groups lie more than CLOCK_GATE_SPLIT_SPAN um apart
# (0: off). The copy takes the same clock, enable and test enable.
proc split_clock_gates {span} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set split 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match *sdlclkp* [$master getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        set out [$inst findITerm GCLK]
        set net [$out getNet]
        if {$net eq "NULL"} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
            lappend sinks [list $iterm $x $y]
        }
        if {[llength $sinks] < 2} continue
        # 2-means, seeded with the two sinks furthest apart in x + y
        set sorted [lsort -integer -index 1 [lmap item $sinks { list [lindex $item 0] [expr {[lindex $item 1] + [lindex $item 2]}] }]]
        set a [lsearch -exact -index 0 $sinks [lindex $sorted 0 0]]
        set b [lsearch -exact -index 0 $sinks [lindex $sorted end 0]]
        set ca [lrange [lindex $sinks $a] 1 2]
        set cb [lrange [lindex $sinks $b] 1 2]
        for {set round 0} {$round < 8} {incr round} {
            set ga {}
            set gb {}
            foreach item $sinks {
                lassign $item iterm x y
                set da [expr {abs($x - [lindex $ca 0]) + abs($y - [lindex $ca 1])}]
                set db [expr {abs($x - [lindex $cb 0]) + abs($y - [lindex $cb 1])}]
                if {$da <= $db} { lappend ga $item } else { lappend gb $item }
            }
            if {![llength $ga] || ![llength $gb]} break
            set ca [list [expr {[tcl::mathop::+ {*}[lmap i $ga {lindex $i 1}]] / [llength $ga]}] \
                         [expr {[tcl::mathop::+ {*}[lmap i $ga {lindex $i 2}]] / [llength $ga]}]]
            set cb [list [expr {[tcl::mathop::+ {*}[lmap i $gb {lindex $i 1}]] / [llength $gb]}] \
                         [expr {[tcl::mathop::+ {*}[lmap i $gb {lindex $i 2}]] / [llength $gb]}]]
        }
        if {![llength $ga] || ![llength $gb]} continue
        lassign $ca ax ay
        lassign $cb bx by
        if {abs($ax - $bx) + abs($ay - $by) < $span * $dbu} continue
        set crossed 0
        for {set step 1} {$step < 100 && !$crossed} {incr step} {
            set px [expr {$ax + ($bx - $ax) * $step / 100.0}]
            set py [expr {$ay + ($by - $ay) * $step / 100.0}]
            foreach macro $macros {
                lassign $macro mx0 my0 mx1 my1
                if {$px > $mx0 && $px < $mx1 && $py > $my0 && $py < $my1} { set crossed 1; break }
            }
        }
        if {!$crossed} continue
        # the copy drives the smaller group
        if {[llength $gb] > [llength $ga]} {
            lassign [list $ga $gb $ca $cb] gb ga cb ca
        }
        set name "[$inst getName]_split"
        set copy [odb::dbInst_create $block $master $name]
        set copy_net [odb::dbNet_create $block "[$net getName]_split"]
        $copy_net setSigType CLOCK
        foreach pin {CLK GATE SCE} {
            set source [[$inst findITerm $pin] getNet]
            if {$source eq "NULL"} { error "place: clock gate [$inst getName] has no net on $pin" }
            [$copy findITerm $pin] connect $source
        }
        [$copy findITerm GCLK] connect $copy_net
        foreach item $gb {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation [expr {round([lindex $cb 0])}] [expr {round([lindex $cb 1])}]
        $copy setPlacementStatus PLACED
        $inst setLocation [expr {round([lindex $ca 0])}] [expr {round([lindex $ca 1])}]
        incr split
        puts [format "place: clock gate %s split, %d registers at (%.0f, %.0f) um and %d at (%.0f, %.0f) um" \
            [$inst getName] [llength $ga] [expr {[lindex $ca 0] / $dbu}] [expr {[lindex $ca 1] / $dbu}] \
            [llength $gb] [expr {[lindex $cb 0] / $dbu}] [expr {[lindex $cb 1] / $dbu}]]
    }
    return $split
}
if {$::env(CLOCK_GATE_SPLIT_SPAN) > 0} {
    set split [split_clock_gates $::env(CLOCK_GATE_SPLIT_SPAN)]
    global_connect
    detailed_placement
    puts "place: $split clock gates split across an SRAM"
}
check_placement -verbose

# utilization of the whole core, each slice column and the north band: cell area over the area
# outside the SRAMs and their keep-outs
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set x1 [expr {double([$core xMax]) / $dbu}]
set y1 [expr {double([$core yMax]) / $dbu}]
set band_y [expr {$y1 - $::env(NORTH_BAND)}]
set column [expr {($x1 - $x0) / 3}]
set regions [list core [list $x0 $y0 $x1 $y1] north_band [list $x0 $band_y $x1 $y1]]
for {set slice 0} {$slice < 3} {incr slice} {
    lappend regions column_$slice [list [expr {$x0 + $slice * $column}] $y0 [expr {$x0 + ($slice + 1) * $column}] $band_y]
}
set halo $::env(MACRO_HALO)
foreach {name box} $regions {
    lassign $box rx0 ry0 rx1 ry1
    set free [expr {($rx1 - $rx0) * ($ry1 - $ry0)}]
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set ibox [$inst getBBox]
        set ix0 [expr {double([$ibox xMin]) / $dbu}]
        set iy0 [expr {double([$ibox yMin]) / $dbu}]
        set ix1 [expr {double([$ibox xMax]) / $dbu}]
        set iy1 [expr {double([$ibox yMax]) / $dbu}]
        if {[$master isBlock]} {
            set dx [expr {min($rx1, $ix1 + $halo) - max($rx0, $ix0 - $halo)}]
            set dy [expr {min($ry1, $iy1 + $halo) - max($ry0, $iy0 - $halo)}]
            if {$dx > 0 && $dy > 0} { set free [expr {$free - $dx * $dy}] }
            continue
        }
        if {[$master getType] ne "CORE"} continue
        set cx [expr {($ix0 + $ix1) / 2}]
        set cy [expr {($iy0 + $iy1) / 2}]
        if {$cx >= $rx0 && $cx < $rx1 && $cy >= $ry0 && $cy < $ry1} {
            set cells [expr {$cells + ($ix1 - $ix0) * ($iy1 - $iy0)}]
        }
    }
    puts [format "place: utilization %-10s %5.1f%% (%.0f um2 of cells in %.0f um2)" $name \
        [expr {100 * $cells / $free}] $cells $free]
}

# setup at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 10 -format summary
report_checks -path_delay max -fields {slew cap input_pins fanout}

write_db $::env(RESULT_DIR)/prd.odb
write_def $::env(RESULT_DIR)/prd.def
