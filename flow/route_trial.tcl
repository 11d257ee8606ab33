# Trial global route on the clock-tree database, to judge a floorplan before detailed routing:
# overflow by layer, the congestion report, the nets that cross each slice's upper SRAM row
# against the vertical tracks that its channels offer, and setup on the global routes before and
# after the repair that the routing stage makes there

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_DELAY_CELLS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach item $::env(ROUTE_LAYER_ADJUSTMENTS) {
    lassign [split $item :] layer share
    set_global_routing_layer_adjustment $layer $share
}

set start [clock seconds]
global_route -allow_congestion -congestion_report_file $::env(RESULT_DIR)/congestion.rpt
puts "trial: global route took [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
puts "trial: setup on the global routes [format %.3f [sta::worst_slack -max]] ns, tns [format %.1f [sta::total_negative_slack -max]] ns"
report_checks -path_delay max -group_path_count 5 -format end

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# Macro boxes of each slice, in microns
proc slice_macros {slice} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {![regexp "g_slice\\\\?\\\[$slice\\\\?\\\]" [$inst getName]]} continue
        set box [$inst getBBox]
        set dbu [[ord::get_db_block] getDefUnits]
        lappend boxes [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    return $boxes
}

# The cut runs across the column at the middle of its highest SRAM. A net crosses it when its pins
# lie on both sides within the column. Tracks count the free length of the cut on the vertical
# layers, at the share that global routing may use.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set column [expr {($core_x1 - $core_x0) / 3}]
set halo $::env(MACRO_HALO)
set vertical {}
foreach name {met2 met4} {
    set layer [$tech findLayer $name]
    set share 0.0
    foreach item $::env(ROUTE_LAYER_ADJUSTMENTS) {
        lassign [split $item :] adjusted value
        if {$adjusted eq $name} { set share $value }
    }
    lappend vertical [expr {(1.0 - $share) / ([$layer getPitchX] / double($dbu))}]
}
set tracks_per_um [tcl::mathop::+ {*}$vertical]
set total_crossing 0
set total_tracks 0
for {set slice 0} {$slice < 3} {incr slice} {
    set x0 [expr {$core_x0 + $slice * $column}]
    set x1 [expr {$x0 + $column}]
    set top 0.0
    set cut 0.0
    foreach box [slice_macros $slice] {
        lassign $box name bx0 by0 bx1 by1
        if {$by1 > $top} { set top $by1; set cut [expr {($by0 + $by1) / 2}] }
    }
    set free [expr {$x1 - $x0}]
    foreach box [slice_macros $slice] {
        lassign $box name bx0 by0 bx1 by1
        if {$by0 < $cut && $by1 > $cut} { set free [expr {$free - ($bx1 - $bx0)}] }
    }
    set crossing 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set above 0
        set below 0
        set inside 0
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                set ibox [[$iterm getInst] getBBox]
                set x [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
                set y [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
            }
            set x [expr {$x / double($dbu)}]
            set y [expr {$y / double($dbu)}]
            if {$x >= $x0 && $x < $x1} { set inside 1 }
            if {$y > $cut} { set above 1 } else { set below 1 }
        }
        if {$inside && $above && $below} { incr crossing }
    }
    set tracks [expr {int($free * $tracks_per_um)}]
    puts [format "trial: slice %d cut at y %.0f um, %d nets cross, %.0f um of channel, %d tracks" \
        $slice $cut $crossing $free $tracks]
    incr total_crossing $crossing
    incr total_tracks $tracks
}
puts "trial: $total_crossing nets cross the upper SRAM rows against $total_tracks tracks"
write_def $::env(RESULT_DIR)/prd.def

# repair as the routing stage makes it, then the routes again
set start [clock seconds]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
read_sdc $::env(SDC_FUNC)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
global_connect
global_route -allow_congestion -congestion_report_file $::env(RESULT_DIR)/congestion_repaired.rpt
estimate_parasitics -global_routing
puts "trial: repair and second global route took [expr {[clock seconds] - $start}] s"
puts "trial: setup after repair [format %.3f [sta::worst_slack -max]] ns, tns [format %.1f [sta::total_negative_slack -max]] ns"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input_pins fanout}
write_def $::env(RESULT_DIR)/prd_repaired.def
