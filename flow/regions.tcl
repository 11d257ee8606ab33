# Placement regions of prd: one per unit of each slice, and the ingress and report under their pins
#
# Each slice column is cut into zones by the SRAM rows: the band under the pins (north), the band
# between the rows (middle) and the channels of the lower row (south). REGION_PLAN gives the units
# of each zone in their order from west to east. A unit's region is the part of its zone, cut across
# the zone's full height, whose free area holds the unit's cells at the zone's own density, so the
# zone is filled from edge to edge. Channels under a soft blockage and keep-outs count as no area.
# The regions guide global placement only; they are removed before repair and legalization.

# free rectangles of a box, outside the SRAMs, their keep-outs and the channel blockages (microns)
proc free_rectangles {box obstacles} {
    lassign $box bx0 by0 bx1 by1
    set ys [list $by0 $by1]
    foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        foreach y [list $oy0 $oy1] {
            if {$y > $by0 && $y < $by1} { lappend ys $y }
        }
    }
    set ys [lsort -real -unique $ys]
    set rectangles {}
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
        set blocked {}
        foreach obstacle $obstacles {
            lassign $obstacle ox0 oy0 ox1 oy1
            if {$oy0 < $yb && $oy1 > $ya && $ox0 < $bx1 && $ox1 > $bx0} {
                lappend blocked [list [expr {max($ox0, $bx0)}] [expr {min($ox1, $bx1)}]]
            }
        }
        set x $bx0
        foreach span [lsort -real -index 0 $blocked] {
            lassign $span sx0 sx1
            if {$sx0 > $x} { lappend rectangles [list $x $ya $sx0 $yb] }
            set x [expr {max($x, $sx1)}]
        }
        if {$x < $bx1} { lappend rectangles [list $x $ya $bx1 $yb] }
    }
    return $rectangles
}

proc rectangles_area {rectangles} {
    set area 0.0
    foreach rectangle $rectangles {
        lassign $rectangle x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    return $area
}

# part of the rectangles west of x
proc rectangles_west_of {rectangles x} {
    set part {}
    foreach rectangle $rectangles {
        lassign $rectangle x0 y0 x1 y1
        if {$x0 < $x} { lappend part [list $x0 $y0 [expr {min($x1, $x)}] $y1] }
    }
    return $part
}

# x at which the rectangles west of it hold the given area
proc cut_at_area {rectangles area} {
    set low 1e9
    set high -1e9
    foreach rectangle $rectangles {
        lassign $rectangle x0 y0 x1 y1
        set low [expr {min($low, $x0)}]
        set high [expr {max($high, $x1)}]
    }
    for {set step 0} {$step < 50} {incr step} {
        set middle [expr {($low + $high) / 2}]
        if {[rectangles_area [rectangles_west_of $rectangles $middle]] < $area} {
            set low $middle
        } else {
            set high $middle
        }
    }
    return $high
}

proc clip_rectangles {rectangles x0 x1} {
    set part {}
    foreach rectangle $rectangles {
        lassign $rectangle rx0 ry0 rx1 ry1
        set cx0 [expr {max($rx0, $x0)}]
        set cx1 [expr {min($rx1, $x1)}]
        if {$cx1 - $cx0 > 1.0} { lappend part [list $cx0 $ry0 $cx1 $ry1] }
    }
    return $part
}

# unit of an instance: the slice and unit instance under g_slice, else the top-level unit
proc instance_unit {name} {
    if {[regexp {^g_slice\\\[(\d)\\\]\.u_slice/(u_[a-z_]+)/} $name -> slice unit]} {
        return "$slice $unit"
    }
    if {[regexp {^g_slice\\\[(\d)\\\]\.} $name -> slice]} {
        return "$slice glue"
    }
    if {[regexp {^u_report/} $name]} { return "top u_report" }
    return "top u_ingress"
}

proc make_region {name rectangles members} {
    set block [ord::get_db_block]
    # cells made later are told apart by their higher id
    if {![info exists ::last_region_cell]} {
        set ::last_region_cell 0
        foreach inst [$block getInsts] { set ::last_region_cell [expr {max($::last_region_cell, [$inst getId])}] }
    }
    set dbu [$block getDefUnits]
    set region [odb::dbRegion_create $block $name]
    foreach rectangle $rectangles {
        lassign $rectangle x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
}

proc create_unit_regions {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set core_x0 [expr {double([$core xMin]) / $dbu}]
    set core_y0 [expr {double([$core yMin]) / $dbu}]
    set core_x1 [expr {double([$core xMax]) / $dbu}]
    set core_y1 [expr {double([$core yMax]) / $dbu}]
    set halo $::env(MACRO_HALO)

    # cell area and members of each unit
    set area {}
    set members {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        set unit [instance_unit [$inst getName]]
        dict lappend members $unit $inst
        if {![dict exists $area $unit]} { dict set area $unit 0.0 }
        dict set area $unit [expr {[dict get $area $unit] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }

    # obstacles: keep-outs and soft channel blockages; SRAM boxes by slice
    set obstacles {}
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set macro [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        lassign $macro x0 y0 x1 y1
        lappend obstacles [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
        regexp {^g_slice\\\[(\d)\\\]} [$inst getName] -> slice
        dict lappend macros $slice $macro
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }

    # column bounds and zone heights from the SRAMs of each slice
    set spans {}
    for {set slice 0} {$slice < 3} {incr slice} {
        set west 1e9
        set east -1e9
        set top -1e9
        set lower_top -1e9
        foreach macro [dict get $macros $slice] {
            lassign $macro x0 y0 x1 y1
            set west [expr {min($west, $x0)}]
            set east [expr {max($east, $x1)}]
            set top [expr {max($top, $y1)}]
            if {$y0 < $core_y0 + 2 * $halo} { set lower_top [expr {max($lower_top, $y1)}] }
        }
        lappend spans [list $west $east [expr {$top + $halo}] [expr {$lower_top + $halo}]]
    }
    set band_y0 [lindex [lsort -real [lmap span $spans {lindex $span 2}]] end]
    set columns {}
    for {set slice 0} {$slice < 3} {incr slice} {
        lassign [lindex $spans $slice] west east top lower_top
        set x0 [expr {$slice == 0 ? $core_x0 : ($west + [lindex $spans [expr {$slice - 1}] 1]) / 2}]
        set x1 [expr {$slice == 2 ? $core_x1 : ($east + [lindex $spans [expr {$slice + 1}] 0]) / 2}]
        lappend columns [list $x0 $x1 $lower_top]
    }

    # zones of each column, and the units that the plan puts there
    set plan {}
    foreach item $::env(REGION_PLAN) {
        lassign [split $item :] zone units
        dict set plan $zone [split $units ,]
    }
    set zone_cells {}
    set zones {}
    for {set slice 0} {$slice < 3} {incr slice} {
        lassign [lindex $columns $slice] x0 x1 lower_top
        dict set zones $slice north [list $x0 $band_y0 $x1 $core_y1]
        dict set zones $slice middle [list $x0 $lower_top $x1 $band_y0]
        dict set zones $slice south [list $x0 $core_y0 $x1 $lower_top]
    }

    # Ingress and report sit in a strip along the pins at the north band's density: the ingress
    # under the sample pins from the west edge, the report under the report pins.
    set north_free 0.0
    set north_cells [expr {[dict get $area "top u_ingress"] + [dict get $area "top u_report"]}]
    for {set slice 0} {$slice < 3} {incr slice} {
        set north_free [expr {$north_free + [rectangles_area [free_rectangles [dict get $zones $slice north] $obstacles]]}]
        foreach unit [dict get $plan north] {
            set north_cells [expr {$north_cells + [dict get $area "$slice $unit"]}]
        }
    }
    set north_density [expr {$north_cells / $north_free}]
    set pins_x {}
    foreach bterm [$block getBTerms] {
        if {![string match rpt_* [$bterm getName]]} continue
        lassign [$bterm getFirstPinLocation] status px py
        lappend pins_x [expr {double($px) / $dbu}]
    }
    set pins_x [lsort -real $pins_x]
    set report_x0 [lindex $pins_x 0]
    set report_x1 [lindex $pins_x end]
    set report_depth [expr {[dict get $area "top u_report"] / $north_density / ($report_x1 - $report_x0)}]
    set report_box [list $report_x0 [expr {$core_y1 - $report_depth}] $report_x1 $core_y1]
    set ingress_depth [expr {[dict get $area "top u_ingress"] / $north_density / ($report_x0 - $core_x0)}]
    set ingress_box [list $core_x0 [expr {$core_y1 - $ingress_depth}] $report_x0 $core_y1]
    make_region ingress [list $ingress_box] [dict get $members "top u_ingress"]
    make_region report [list $report_box] [dict get $members "top u_report"]
    puts [format "regions: ingress %.0f um deep, report %.0f um deep, north band at %.1f%%" \
        $ingress_depth $report_depth [expr {100 * $north_density}]]
    lappend obstacles $ingress_box $report_box

    # units of each zone, cut from west to east
    set largest 0.0
    for {set slice 0} {$slice < 3} {incr slice} {
        foreach zone {north middle south} {
            set units [dict get $plan $zone]
            if {![llength $units]} continue
            set free [free_rectangles [dict get $zones $slice $zone] $obstacles]
            set zone_area [rectangles_area $free]
            set zone_cells 0.0
            foreach unit $units {
                set zone_cells [expr {$zone_cells + [dict get $area "$slice $unit"]}]
            }
            set density [expr {$zone_cells / $zone_area}]
            set largest [expr {max($largest, $density)}]
            set west [lindex [lindex $free 0] 0]
            foreach rectangle $free { set west [expr {min($west, [lindex $rectangle 0])}] }
            set held 0.0
            foreach unit $units {
                set held [expr {$held + [dict get $area "$slice $unit"]}]
                set east [expr {$unit eq [lindex $units end] ? 1e9 : [cut_at_area $free [expr {$held / $density}]]}]
                set part [clip_rectangles $free $west $east]
                make_region "slice${slice}_[string range $unit 2 end]" $part [dict get $members "$slice $unit"]
                puts [format "regions: slice %d %-10s %-6s x %7.1f to %7.1f, %6.0f um2 of cells" $slice $unit $zone \
                    $west [expr {min($east, [lindex [dict get $zones $slice $zone] 2])}] [dict get $area "$slice $unit"]]
                set west $east
            }
            puts [format "regions: slice %d %-6s zone %.1f%% full (%.0f um2 of cells in %.0f um2)" $slice $zone \
                [expr {100 * $density}] $zone_cells $zone_area]
        }
    }
    return $largest
}

# Cells added after the regions were made (scan buffers, lockup latches) join the region of a cell
# that they connect to, since regions are closed to all other cells.
proc adopt_new_cells {} {
    set block [ord::get_db_block]
    set ingress [$block findRegion ingress]
    set fallback [expr {$ingress eq "NULL" ? "" : [$ingress getGroups]}]
    set adopted 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getGroup] ne "NULL"} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [$inst getId] <= $::last_region_cell} continue
        set group ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set other_group [[$other getInst] getGroup]
                if {$other_group ne "NULL"} { set group $other_group; break }
            }
            if {$group ne ""} break
        }
        if {$group eq ""} { set group [lindex $fallback 0] }
        if {$group eq ""} continue
        $group addInst $inst
        incr adopted
    }
    puts "regions: $adopted new cells joined a region"
}

proc remove_unit_regions {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] { odb::dbRegion_destroy $region }
}

# Each slice gate goes to the centroid of the cells that its clock net drives.
proc place_slice_gates_at_sinks {} {
    set block [ord::get_db_block]
    for {set slice 0} {$slice < 3} {incr slice} {
        set gate [$block findInst "g_slice\\\[$slice\\\].u_slice_cg.u_cell"]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$gate getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach sink [$net getITerms] {
                if {[$sink getInst] eq $gate} continue
                lassign [[$sink getInst] getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {!$count} { error "regions: the clock gate of slice $slice drives nothing" }
        $gate setPlacementStatus PLACED
        $gate setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
        set dbu [$block getDefUnits]
        puts [format "regions: clock gate of slice %d at the centroid of its %d sinks, (%.1f, %.1f) um" \
            $slice $count [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
    }
}

# Compact regions for the units that the placer spreads: each unit's region is the free area of the
# smallest square, centred on where the unit's cells lie after the first global placement, that holds
# them at the given density. Larger units are placed first, and each region stays clear of the
# earlier ones.
# Units given in COLUMNED as "SLICE UNIT" take a region of the same kind, whose centre and box are
# kept inside their slice's column (a third of the core's width).
proc create_anchored_regions {units density {columned {}} {centred {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set halo $::env(MACRO_HALO)
    set obstacles {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend obstacles [list [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
                                [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
    set core [$block getCoreArea]
    set core_box [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
                       [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]

    # members, cell area and centroid of each unit in each slice
    set found {}
    set sums {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        lassign [instance_unit [$inst getName]] slice unit
        if {$unit ni $units && "$slice $unit" ni $columned && ![dict exists $centred "$slice $unit"]} continue
        set key "$slice $unit"
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        lassign [$inst getLocation] x y
        dict lappend found $key $inst
        if {![dict exists $sums $key]} { dict set sums $key {0.0 0.0 0.0} }
        lassign [dict get $sums $key] sum_area sum_x sum_y
        dict set sums $key [list [expr {$sum_area + $area}] [expr {$sum_x + $area * $x / $dbu}] [expr {$sum_y + $area * $y / $dbu}]]
    }
    # A unit given as UNIT:TOP takes the centroid of that top-level unit instead of its own.
    foreach item $::env(ANCHOR_AT) {
        lassign [split $item :] unit top
        set top_sum {0.0 0.0 0.0}
        foreach inst [$block getInsts] {
            if {[lindex [instance_unit [$inst getName]] 1] ne $top} continue
            set master [$inst getMaster]
            set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            lassign [$inst getLocation] x y
            lassign $top_sum sum_area sum_x sum_y
            set top_sum [list [expr {$sum_area + $area}] [expr {$sum_x + $area * $x / $dbu}] [expr {$sum_y + $area * $y / $dbu}]]
        }
        lassign $top_sum top_area top_x top_y
        if {$top_area == 0} { error "regions: no cells of $top to anchor $unit at" }
        foreach key [dict keys $sums] {
            if {[lindex $key 1] ne $unit} continue
            set unit_area [lindex [dict get $sums $key] 0]
            dict set sums $key [list $unit_area [expr {$unit_area * $top_x / $top_area}] [expr {$unit_area * $top_y / $top_area}]]
        }
    }
    # A unit given a centre (SLICE UNIT -> X Y, in um) takes that point instead of its centroid.
    dict for {key centre} $centred {
        if {![dict exists $sums $key]} { error "regions: no cells of unit $key to centre" }
        lassign $centre x y
        set unit_area [lindex [dict get $sums $key] 0]
        dict set sums $key [list $unit_area [expr {$unit_area * $x}] [expr {$unit_area * $y}]]
    }
    set order [lsort -real -decreasing -stride 2 -index 1 [concat {*}[lmap key [dict keys $sums] {list $key [lindex [dict get $sums $key] 0]}]]]
    foreach {key area} $order {
        lassign [dict get $sums $key] sum_area sum_x sum_y
        set centre_x [expr {$sum_x / $sum_area}]
        set centre_y [expr {$sum_y / $sum_area}]
        set need [expr {$sum_area / $density}]
        set half [expr {sqrt($need) / 2}]
        lassign $key slice unit
        set bound [expr {$key in $columned}]
        while 1 {
            lassign $core_box cx0 cy0 cx1 cy1
            if {$bound} {
                set width [expr {($cx1 - $cx0) / 3.0}]
                set cx0 [expr {$cx0 + $slice * $width}]
                set cx1 [expr {$cx0 + $width}]
                set centre_x [expr {min(max($centre_x, $cx0 + $half), $cx1 - $half)}]
            }
            set box [list [expr {max($cx0, $centre_x - $half)}] [expr {max($cy0, $centre_y - $half)}] \
                          [expr {min($cx1, $centre_x + $half)}] [expr {min($cy1, $centre_y + $half)}]]
            set free [free_rectangles $box $obstacles]
            if {[rectangles_area $free] >= $need || $half > 2000} break
            set half [expr {$half + 5.0}]
        }
        if {[dict exists $centred $key] && $::env(UNIT_CENTRES_GUIDE)} {
            # a guide only: the cells move into the square ahead of scan stitching, and no region
            # holds them there
            spread_into [dict get $found $key] $free
        } else {
            make_region "slice${slice}_[string range $unit 2 end]" $free [dict get $found $key]
        }
        lappend obstacles {*}$free
        puts [format "regions: slice %s %-10s %6.0f um2 of cells around (%.0f, %.0f) um in a %.0f um square" \
            $slice $unit $sum_area $centre_x $centre_y [expr {2 * $half}]]
    }
}

# A strip along the north edge under the report pins for the report arbiter. Free, the placer put
# the arbiter into slice 1's channel between its tone store and its stack, where its nets took 309
# of the 714 that crossed the channel (x56). The strip is as deep as its cells need at the given
# density. With REPORT_STAGES at "slices", each slice's stage leaves the strip for a compact region
# centred on its slice's report FIFO, and only the grant, the skid buffer and the port registers
# stay under the pins.
proc create_report_region {density} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set halo $::env(MACRO_HALO)
    set obstacles {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend obstacles [list [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
                                [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
    set members {}
    set stages {}
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        if {[lindex [instance_unit [$inst getName]] 1] ne "u_report"} continue
        if {$::env(REPORT_STAGES) ne "strip" && [set slice [report_stage_of $inst]] ne ""} {
            dict lappend stages $slice $inst
            continue
        }
        lappend members $inst
    }
    # With REPORT_STAGES at "port", only the port and skid registers, their clock gates and the
    # gates that feed nothing else stay in the strip. The grant and the select join the stage of
    # the last slice, whose FIFO lies under the report pins, so that one 64-bit word climbs to
    # the pins in place of the three slices' buses (t53b: 224 report nets in one channel).
    set selects {}
    if {$::env(REPORT_STAGES) in {port below}} {
        set port {}
        foreach inst $members {
            if {[regexp {^u_report/(rpt_data|rpt_valid|skid_valid)} [$inst getName]]} { dict set port [$inst getName] 1 }
        }
        # Gates that feed only these registers' enables and clocks join them; those into the data
        # pins of rpt_data stay with the select, so that one net a bit climbs to the pins.
        for {set pass 0} {$pass < 3} {incr pass} {
            foreach inst $members {
                if {[dict exists $port [$inst getName]]} continue
                set loads 0
                set inside 1
                foreach iterm [$inst getITerms] {
                    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                    foreach load [[$iterm getNet] getITerms] {
                        if {[$load isOutputSignal]} continue
                        incr loads
                        set name [[$load getInst] getName]
                        if {![dict exists $port $name]} { set inside 0 }
                        if {[string match u_report/rpt_data* $name] && [[$load getMTerm] getName] eq "D"} { set inside 0 }
                    }
                }
                if {$loads && $inside} { dict set port [$inst getName] 1 }
            }
        }
        set kept {}
        foreach inst $members {
            if {[dict exists $port [$inst getName]]} { lappend kept $inst } else { lappend selects $inst }
        }
        set members $kept
    }
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set x0 1e9
    set x1 -1e9
    foreach bterm [$block getBTerms] {
        if {![string match rpt_* [$bterm getName]]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x0 [expr {min($x0, double([$box xMin]) / $dbu)}]
        set x1 [expr {max($x1, double([$box xMax]) / $dbu)}]
    }
    set core [$block getCoreArea]
    set core_y1 [expr {double([$core yMax]) / $dbu}]
    set need [expr {$area / $density}]
    set depth [expr {$need / ($x1 - $x0)}]
    while 1 {
        set free [free_rectangles [list $x0 [expr {$core_y1 - $depth}] $x1 $core_y1] $obstacles]
        if {[rectangles_area $free] >= $need || $depth > 1000} break
        set depth [expr {$depth + 2.0}]
    }
    make_region report $free $members
    spread_into $members $free
    puts [format "regions: report arbiter, %d cells of %.0f um2, in a strip from %.0f to %.0f um, %.0f um deep" \
        [llength $members] $area $x0 $x1 $depth]
    lappend obstacles {*}$free

    # The grant and select sit at the mouth of the channel below the middle of the report pins, at
    # the height of the last slice's FIFO, so that their word climbs to the pins there.
    if {$::env(REPORT_STAGES) eq "below"} {
        dict for {slice cells} $stages { lappend selects {*}$cells }
        set stages {}
    }
    if {[llength $selects]} {
        dict set stages select $selects
    }
    dict for {slice cells} $stages {
        set fifo_area 0.0
        set sum_x 0.0
        set sum_y 0.0
        set fifo_slice [expr {$slice eq "select" ? 2 : $slice}]
        foreach inst [$block getInsts] {
            if {[instance_unit [$inst getName]] ne "$fifo_slice u_rpt_fifo"} continue
            set master [$inst getMaster]
            set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            lassign [$inst getLocation] x y
            set fifo_area [expr {$fifo_area + $cell_area}]
            set sum_x [expr {$sum_x + $cell_area * $x / $dbu}]
            set sum_y [expr {$sum_y + $cell_area * $y / $dbu}]
        }
        if {$fifo_area == 0} { error "regions: no report FIFO cells in slice $slice" }
        set centre_x [expr {$slice eq "select" ? ($x0 + $x1) / 2 : $sum_x / $fifo_area}]
        set centre_y [expr {$sum_y / $fifo_area}]
        if {$slice eq "select"} {
            lassign [middle_band] lower_top upper_bottom
            if {$::env(REPORT_SELECT_AT) eq "mouth"} {
                # at the top of the middle band, under the upper row, where the channel that the
                # word climbs opens
                set centre_y $upper_bottom
            } elseif {$centre_y < $lower_top || $centre_y > $upper_bottom} {
                set centre_y [expr {($lower_top + $upper_bottom) / 2}]
            }
        }
        set stage_area 0.0
        foreach inst $cells {
            set master [$inst getMaster]
            set stage_area [expr {$stage_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
        set need [expr {$stage_area / $density}]
        set half [expr {sqrt($need) / 2}]
        while 1 {
            set box [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]]
            set free [free_rectangles $box $obstacles]
            if {[rectangles_area $free] >= $need || $half > 1000} break
            set half [expr {$half + 5.0}]
        }
        make_region [expr {$slice eq "select" ? "report_select" : "report_stage$slice"}] $free $cells
        spread_into $cells $free
        lappend obstacles {*}$free
        puts [format "regions: report %s, %d cells of %.0f um2, in a %.0f um square around (%.0f, %.0f) um" \
            $slice [llength $cells] $stage_area [expr {2 * $half}] $centre_x $centre_y]
        if {$slice eq "select"} { set select_centre [list $centre_x $centre_y] }
    }

    # Each slice's report FIFO halfway between its estimator and the select, inside the band
    # between the SRAM rows, so that neither its input word nor its output word climbs a channel
    # (REPORT_FIFO_AT between). Free, the first global placement can put a FIFO into the north
    # band, where scan stitching by location keeps it, and its words then run up and down again.
    if {$::env(REPORT_FIFO_AT) eq "between" && [info exists select_centre]} {
        lassign $select_centre select_x select_y
        lassign [middle_band] lower_top upper_bottom
        for {set slice 0} {$slice < 3} {incr slice} {
            set cells {}
            set fifo_area 0.0
            set est {0.0 0.0 0.0}
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {[$master isBlock] || [$master getType] ne "CORE"} continue
                if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
                set unit [instance_unit [$inst getName]]
                set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
                if {$unit eq "$slice u_rpt_fifo"} {
                    lappend cells $inst
                    set fifo_area [expr {$fifo_area + $cell_area}]
                } elseif {$unit eq "$slice u_est"} {
                    lassign [$inst getLocation] x y
                    lassign $est a sx sy
                    set est [list [expr {$a + $cell_area}] [expr {$sx + $cell_area * $x / $dbu}] [expr {$sy + $cell_area * $y / $dbu}]]
                }
            }
            lassign $est a sx sy
            if {$fifo_area == 0 || $a == 0} { error "regions: no report FIFO or estimator cells in slice $slice" }
            set centre_x [expr {($sx / $a + $select_x) / 2}]
            set centre_y [expr {min(max(($sy / $a + $select_y) / 2, $lower_top), $upper_bottom)}]
            set need [expr {$fifo_area / $density}]
            set half [expr {sqrt($need) / 2}]
            while 1 {
                set box [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]]
                set free [free_rectangles $box $obstacles]
                if {[rectangles_area $free] >= $need || $half > 1000} break
                set half [expr {$half + 5.0}]
            }
            make_region "report_fifo$slice" $free $cells
            spread_into $cells $free
            lappend obstacles {*}$free
            puts [format "regions: report FIFO of slice %d, %d cells of %.0f um2, in a %.0f um square around (%.0f, %.0f) um" \
                $slice [llength $cells] $fifo_area [expr {2 * $half}] $centre_x $centre_y]
        }
    }
}

# Top of the lower SRAM row and bottom of the upper row's tallest macros, those whose top edge
# meets the north band. The select keeps between them: at 56% the last slice's FIFO lay beside
# its tone store, and a region centred there spread into the channels (t56).
proc middle_band {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
    set boxes {}
    set top -1e9
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set y0 [expr {double([$box yMin]) / $dbu}]
        set y1 [expr {double([$box yMax]) / $dbu}]
        lappend boxes [list $y0 $y1]
        set top [expr {max($top, $y1)}]
    }
    set lower_top -1e9
    set upper_bottom 1e9
    foreach box $boxes {
        lassign $box y0 y1
        if {$y1 > $top - 1.0} { set upper_bottom [expr {min($upper_bottom, $y0)}] }
        if {($y0 + $y1) / 2 < $middle} { set lower_top [expr {max($lower_top, $y1)}] }
    }
    list $lower_top $upper_bottom
}

# The stage that a report arbiter cell belongs to: its own, or for a clock gate the one that all
# of its registers belong to
proc report_stage_of {inst} {
    if {[regexp {^u_report/g_stage\\\[(\d)\\\]} [$inst getName] -> slice]} { return $slice }
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return "" }
    set slices {}
    foreach load [[$output getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        if {![regexp {^u_report/g_stage\\\[(\d)\\\]} [[$load getInst] getName] -> slice]} { return "" }
        dict set slices $slice 1
    }
    expr {[dict size $slices] == 1 ? [lindex [dict keys $slices] 0] : ""}
}

# Cells that join a region after the first global placement move into it at once, spread evenly
# over its rectangles, so that scan stitching finds them where they will be placed.
proc spread_into {members rectangles} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set total [rectangles_area $rectangles]
    set count [llength $members]
    if {$count == 0 || $total <= 0} return
    set pitch [expr {sqrt($total / $count)}]
    set points {}
    foreach rectangle $rectangles {
        lassign $rectangle rx0 ry0 rx1 ry1
        for {set y [expr {$ry0 + $pitch / 2}]} {$y < $ry1} {set y [expr {$y + $pitch}]} {
            for {set x [expr {$rx0 + $pitch / 2}]} {$x < $rx1} {set x [expr {$x + $pitch}]} {
                lappend points [list $x $y]
            }
        }
    }
    if {![llength $points]} return
    # members in order of their x, so that their order along the region survives
    set ordered [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [$inst getLocation] 0]}]]
    set points [lsort -real -index 0 $points]
    set index 0
    foreach item $ordered {
        set point [lindex $points [expr {$index * [llength $points] / $count}]]
        [lindex $item 0] setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
        incr index
    }
}
