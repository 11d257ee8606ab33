# Power grid of prd
#
# met1 rails follow the rows and met4 straps run north to south over the logic. met5 carries
# only VPWR and VGND, as horizontal straps from the west to the east edge, which are the block's
# supply pins. A turned SRAM has the met4 bars of its ring lying east to west, so a met5 strap is
# laid exactly over each of them, and the other straps keep clear of those.

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# SRAM ring bars on met4 that lie east to west
set ring_straps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "met4"} continue
                # a turn by 90 degrees maps the master's x onto the die's y, and the ring is
                # symmetric, so both turns give the same offsets
                set center [expr {([$box yMin] + ([$shape xMin] + [$shape xMax]) / 2.0) / $dbu}]
                set width [expr {double([$shape getDX]) / $dbu}]
                if {[$shape getDY] < [$shape getDX]} continue
                dict set ring_straps [format %.3f $center] [list [$net getName] $width]
            }
        }
    }
}

# regular straps, a pair in each pitch, clear of the ring straps
set strap_width $::env(MET5_STRAP_WIDTH)
set pitch [expr {$core_height / $::env(MET5_STRAPS_PER_RAIL)}]
set clearance [expr {2 * $strap_width + 4.0}]
set straps $ring_straps
for {set index 0} {$index < $::env(MET5_STRAPS_PER_RAIL)} {incr index} {
    foreach net {VPWR VGND} share {0.25 0.75} {
        set center [expr {round(($core_y0 + ($index + $share) * $pitch) * 200) / 200.0}]
        set clear 1
        dict for {ring_center value} $ring_straps {
            if {abs($ring_center - $center) < $clearance + 10.0} { set clear 0 }
        }
        if {$clear} { dict set straps [format %.3f $center] [list $net $strap_width] }
    }
}

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $::env(RAIL_WIDTH) -followpins
set met4_width $::env(MET4_STRAP_WIDTH)
set met4_pitch $::env(MET4_STRAP_PITCH)
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch \
    -offset [expr {$met4_pitch / 4}] -spacing [expr {$met4_pitch / 2 - $met4_width}]
# A ring strap is laid with its neighbour of the other net as one set of two, 3.4 um apart.
# Laid one by one, the second of two such close straps was dropped.
set centers [lsort -real [dict keys $straps]]
for {set index 0} {$index < [llength $centers]} {incr index} {
    set center [lindex $centers $index]
    lassign [dict get $straps $center] net width
    set first [expr {$net eq "VPWR" ? "POWER" : "GROUND"}]
    set next [lindex $centers $index+1]
    if {$next ne "" && $next - $center < $clearance} {
        add_pdn_stripe -grid core -layer met5 -starts_with $first -width 1.6 \
            -spacing [expr {$next - $center - 1.6}] -number_of_straps 2 -pitch $core_height \
            -offset [expr {$center - $core_y0}] -extend_to_boundary
        incr index
        continue
    }
    add_pdn_stripe -grid core -layer met5 -nets $net -starts_with $first -width $width \
        -number_of_straps 1 -pitch $core_height -offset [expr {$center - $core_y0}] -extend_to_boundary
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

define_pdn_grid -name srams -macro -cells $::env(SRAM_NAMES) -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

pdngen
