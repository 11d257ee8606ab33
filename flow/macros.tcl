# SRAM placement of prd
#
# Three slice columns, slice 0 in the west. In each column the upper row holds the tone store,
# turned so that port 0 faces the column's inner channel, beside a stack of the symbol buffer
# (port 0 up, towards the ingress) over the third accumulator bank. The lower row holds the two
# 512x32 accumulator banks, turned so that their port-0 edges face a shared channel.

proc sram_instance {slice memory} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]
            && [regexp "g_slice\\\\?\\\[$slice\\\\?\\\]" $name]
            && [string match "*$memory*" $name]} {
            return $inst
        }
    }
    error "no SRAM $memory in slice $slice"
}

proc sram_orientation {memory} {
    foreach item $::env(SRAM_ORIENTATIONS) {
        lassign [split $item :] name orient
        if {$name eq $memory} { return $orient }
    }
    error "no orientation set for $memory"
}

proc master_size {memory} {
    set master [[sram_instance 0 $memory] getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Highest y at or below top at which a macro's top edge lies SRAM_TOP_OFFSET above a
# multiple of SRAM_TOP_PITCH. Edges elsewhere left pins off the router's grid.
proc sram_top {top} {
    set pitch $::env(SRAM_TOP_PITCH)
    set offset $::env(SRAM_TOP_OFFSET)
    expr {floor(($top - $offset) / $pitch) * $pitch + $offset}
}

# smallest core that holds the arrangement with its channels
proc macro_core_minimum {} {
    lassign [master_size u_tone_mem] long short
    lassign [master_size u_sym_buf] small_width small_height
    set channel $::env(MIN_CHANNEL)
    set edge $::env(EDGE_CHANNEL)
    set upper_width [expr {3 * ($short + $small_width) + 5 * $channel + 2 * $edge}]
    set lower_width [expr {3 * (2 * $short + $::env(ACC_CHANNEL)) + 4 * $channel}]
    set height [expr {$::env(NORTH_BAND) + 2 * $small_height + $::env(STACK_CHANNEL)
                      + $channel + $long + 3 * $::env(SRAM_TOP_PITCH)}]
    if {$::env(SRAM_ARRANGEMENT) eq "accumulators_north"} {
        set height [expr {$height + $::env(SOUTH_CHANNEL)}]
    }
    list [expr {max($upper_width, $lower_width)}] $height
}

proc place_sram {inst x y orient} {
    set site_width 0.46
    set core [[ord::get_db_block] getCoreArea]
    set core_x [expr {double([$core xMin]) / [[ord::get_db_block] getDefUnits]}]
    set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Tone store and stack under the north band, accumulator pairs along the south edge
proc place_srams_tone_north {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set core_x0 [expr {double([$core xMin]) / $dbu}]
    set core_y0 [expr {double([$core yMin]) / $dbu}]
    set core_x1 [expr {double([$core xMax]) / $dbu}]
    set core_y1 [expr {double([$core yMax]) / $dbu}]
    set core_width [expr {$core_x1 - $core_x0}]
    lassign [master_size u_tone_mem] long short
    lassign [master_size u_sym_buf] small_width small_height

    # Upper row: five channels between the macros, and a narrow one at each core edge. The crossing
    # nets and the macros' buses use only the inner channels, and the edge channels stayed empty in
    # the trial global routes. The channel between a tone store and its stack takes the tone store's port 0, the stack's
    # address edges and the stack channel's buses; the channel between columns only the next tone
    # store's port 1. TONE_STACK_SHARE of the width for inner channels goes to the former.
    set edge $::env(EDGE_CHANNEL)
    set inner_width [expr {$core_width - 3 * ($short + $small_width) - 2 * $edge}]
    set tone_stack_gap [expr {$inner_width * $::env(TONE_STACK_SHARE) / 3.0}]
    set column_gap [expr {$inner_width * (1.0 - $::env(TONE_STACK_SHARE)) / 2.0}]
    set upper_top [sram_top [expr {$core_y1 - $::env(NORTH_BAND)}]]
    set stack_top [sram_top [expr {$upper_top - $small_height - $::env(STACK_CHANNEL)}]]

    # lower row: pairs around their own channel, four equal channels between pairs and edges
    set pair_width [expr {2 * $short + $::env(ACC_CHANNEL)}]
    set lower_gap [expr {($core_width - 3 * $pair_width) / 4.0}]
    set lower_top [sram_top [expr {$core_y0 + $long + $::env(SRAM_TOP_PITCH)}]]

    for {set slice 0} {$slice < 3} {incr slice} {
        set column_x [expr {$core_x0 + $edge + $slice * ($short + $small_width + $tone_stack_gap + $column_gap)}]
        set stack_x [expr {$column_x + $short + $tone_stack_gap}]
        place_sram [sram_instance $slice u_tone_mem] $column_x [expr {$upper_top - $long}] [sram_orientation u_tone_mem]
        place_sram [sram_instance $slice u_sym_buf] $stack_x [expr {$upper_top - $small_height}] [sram_orientation u_sym_buf]
        place_sram [sram_instance $slice u_acc_mem2] $stack_x [expr {$stack_top - $small_height}] [sram_orientation u_acc_mem2]
        # The channel inside the stack carries the stack's buses, and the cells that repair put
        # there at 53% (x53r) lost 1.6 ns on their detours.
        if {$::env(STACK_CHANNEL_BLOCKAGE)} {
            set halo $::env(MACRO_HALO)
            create_blockage -region [list $stack_x [expr {$stack_top + $halo}] [expr {$stack_x + $small_width}] \
                [expr {$upper_top - $small_height - $halo}]] -soft
        }

        set pair_x [expr {$core_x0 + $lower_gap + $slice * ($pair_width + $lower_gap)}]
        place_sram [sram_instance $slice u_acc_mem0] $pair_x [expr {$lower_top - $long}] [sram_orientation u_acc_mem0]
        place_sram [sram_instance $slice u_acc_mem1] [expr {$pair_x + $short + $::env(ACC_CHANNEL)}] \
            [expr {$lower_top - $long}] [sram_orientation u_acc_mem1]
    }

}

# Accumulator pairs under the north band, with their shared channel open at both ends, and the
# tone store and stack along the south edge, where no traffic passes between the north band and
# the logic below. The stack stands a channel above the core's edge, since both long edges of
# each SRAM carry a port.
proc place_srams_accumulators_north {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set core_x0 [expr {double([$core xMin]) / $dbu}]
    set core_y0 [expr {double([$core yMin]) / $dbu}]
    set core_x1 [expr {double([$core xMax]) / $dbu}]
    set core_y1 [expr {double([$core yMax]) / $dbu}]
    set core_width [expr {$core_x1 - $core_x0}]
    lassign [master_size u_tone_mem] long short
    lassign [master_size u_sym_buf] small_width small_height

    set pair_width [expr {2 * $short + $::env(ACC_CHANNEL)}]
    set upper_gap [expr {($core_width - 3 * $pair_width) / 4.0}]
    set upper_top [sram_top [expr {$core_y1 - $::env(NORTH_BAND)}]]

    set lower_gap [expr {($core_width - 3 * ($short + $small_width)) / 7.0}]
    set stack_bottom [expr {$core_y0 + $::env(SOUTH_CHANNEL)}]
    set stack_top [sram_top [expr {$stack_bottom + 2 * $small_height + $::env(STACK_CHANNEL) + $::env(SRAM_TOP_PITCH)}]]
    set tone_top [sram_top [expr {$core_y0 + $::env(SOUTH_CHANNEL) / 2 + $long + $::env(SRAM_TOP_PITCH)}]]

    for {set slice 0} {$slice < 3} {incr slice} {
        set pair_x [expr {$core_x0 + $upper_gap + $slice * ($pair_width + $upper_gap)}]
        place_sram [sram_instance $slice u_acc_mem0] $pair_x [expr {$upper_top - $long}] [sram_orientation u_acc_mem0]
        place_sram [sram_instance $slice u_acc_mem1] [expr {$pair_x + $short + $::env(ACC_CHANNEL)}] \
            [expr {$upper_top - $long}] [sram_orientation u_acc_mem1]

        set column_x [expr {$core_x0 + $lower_gap + $slice * ($short + $small_width + 2 * $lower_gap)}]
        set stack_x [expr {$column_x + $short + $lower_gap}]
        place_sram [sram_instance $slice u_tone_mem] $column_x [expr {$tone_top - $long}] [sram_orientation u_tone_mem]
        place_sram [sram_instance $slice u_acc_mem2] $stack_x [expr {$stack_top - $small_height}] [sram_orientation u_acc_mem2]
        # The channel inside the stack carries the stack's buses, and the cells that repair put
        # there at 53% (x53r) lost 1.6 ns on their detours.
        if {$::env(STACK_CHANNEL_BLOCKAGE)} {
            set halo $::env(MACRO_HALO)
            create_blockage -region [list $stack_x [expr {$stack_top + $halo}] [expr {$stack_x + $small_width}] \
                [expr {$upper_top - $small_height - $halo}]] -soft
        }
        place_sram [sram_instance $slice u_sym_buf] $stack_x [expr {$stack_top - 2 * $small_height - $::env(STACK_CHANNEL)}] \
            [sram_orientation u_sym_buf]
    }
}

proc place_srams {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set core_x0 [expr {double([$core xMin]) / $dbu}]
    set core_y0 [expr {double([$core yMin]) / $dbu}]
    set core_x1 [expr {double([$core xMax]) / $dbu}]
    set core_y1 [expr {double([$core yMax]) / $dbu}]
    set core_width [expr {$core_x1 - $core_x0}]
    if {$::env(SRAM_ARRANGEMENT) eq "accumulators_north"} {
        place_srams_accumulators_north
    } else {
        place_srams_tone_north
    }

    # keep-outs
    # Rows under a macro and its halo are cut, and a hard blockage over the halo keeps the placer
    # and the repair steps out of it.
    set halo $::env(MACRO_HALO)
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {max($core_x0, double([$box xMin]) / $dbu - $halo)}]
        set y0 [expr {max($core_y0, double([$box yMin]) / $dbu - $halo)}]
        set x1 [expr {min($core_x1, double([$box xMax]) / $dbu + $halo)}]
        set y1 [expr {min($core_y1, double([$box yMax]) / $dbu + $halo)}]
        create_blockage -region [list $x0 $y0 $x1 $y1]
    }

    channel_blockages

    # The placer packed the north band, which draws the slices' logic towards the pins, to 66%
    # in the trials at the 56% outline. A partial blockage can hold it near the columns' density.
    # NORTH_BAND_DENSITY is a fraction; the blockage takes percent. Before this was converted, 0.57
    # was read as 0.57% and emptied the band (t53g, t53h in runs/floorplan.rst).
    if {$::env(NORTH_BAND_DENSITY) > 0} {
        create_blockage -region [list $core_x0 [expr {$core_y1 - $::env(NORTH_BAND)}] $core_x1 $core_y1] \
            -max_density [expr {100.0 * $::env(NORTH_BAND_DENSITY)}]
    }
}

# Soft blockages over the narrow channels beside the SRAMs, between two macros or a macro and the
# core's edge. Left open, the placer fills them with logic, and global routing then overflows
# where the macros' buses leave them. Repair and legalization may still use them.
proc channel_blockages {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set core_x0 [expr {double([$core xMin]) / $dbu}]
    set core_x1 [expr {double([$core xMax]) / $dbu}]
    set halo $::env(MACRO_HALO)
    set widest $::env(CHANNEL_BLOCKAGE_WIDTH)

    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                           [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }

    set count 0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        # nearest macro to the east that shares some height, else the core's edge
        set east $core_x1
        set bottom $y0
        set top $y1
        set west_free 1
        foreach other $boxes {
            lassign $other ox0 oy0 ox1 oy1
            if {$oy1 <= $y0 || $oy0 >= $y1} continue
            if {$ox1 <= $x0} { set west_free 0 }
            if {$ox0 >= $x1 && $ox0 < $east} {
                set east $ox0
                set bottom [expr {max($y0, $oy0)}]
                set top [expr {min($y1, $oy1)}]
            }
        }
        set edge [expr {$east == $core_x1 ? 0 : $halo}]
        if {$east - $x1 <= $widest && $east - $x1 > $halo + $edge} {
            create_blockage -region [list [expr {$x1 + $halo}] $bottom [expr {$east - $edge}] $top] -soft
            incr count
        }
        if {$west_free && $x0 - $core_x0 <= $widest && $x0 - $core_x0 > $halo} {
            create_blockage -region [list $core_x0 $y0 [expr {$x0 - $halo}] $y1] -soft
            incr count
        }
    }
    puts "floorplan: $count soft blockages over SRAM channels"
}
