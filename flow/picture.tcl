# Layout picture from a DEF: cells and SRAMs, the clock tree cells, the routed wires, or the
# routing congestion map from a global route of the picture's own

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def $::env(DEF)

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]

if {$stage eq "congestion"} {
    # The picture's own global route on the cells as placed, with the flow's layers and shares.
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    foreach item $::env(ROUTE_LAYER_ADJUSTMENTS) {
        lassign [split $item :] layer share
        set_global_routing_layer_adjustment $layer $share
    }
    global_route -allow_congestion -congestion_iterations 20
}

# The display controls work only in the viewer, which runs offscreen.
proc draw {stage} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible true
    if {$stage eq "cts"} {
        gui::set_display_controls "Instances/StdCells/*" visible false
        gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
    }
    if {$stage eq "route"} {
        gui::set_display_controls "Nets/Signal" visible true
        gui::set_display_controls "Nets/Clock" visible true
    }
    if {$stage eq "congestion"} {
        gui::set_display_controls "Layers/*" visible false
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    }
    save_image -width 1600 $::env(IMAGE)
}
gui::show "draw $stage" false
