# Floorplan of prd: outline, SRAMs, taps, pins, scan flops and power grid

source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/macros.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# outline
# Starting utilization is the standard-cell area, with every flop counted as its scan twin,
# over the core outside the SRAMs and their keep-outs.
set cell_area 0.0
set macro_area 0.0
set keepout_area 0.0
set halo $::env(MACRO_HALO)
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        set keepout_area [expr {$keepout_area + ($width + 2 * $halo) * ($height + 2 * $halo) - $width * $height}]
        continue
    }
    if {[set twin [scan_twin $master]] ne ""} {
        set width [expr {double([$twin getWidth]) / $dbu}]
    }
    set cell_area [expr {$cell_area + $width * $height}]
}
set core_area [expr {$cell_area / $::env(OUTLINE_UTILIZATION) + $macro_area + $keepout_area}]
set core_width [expr {sqrt($core_area * $::env(ASPECT_RATIO))}]
set core_height [expr {$core_width / $::env(ASPECT_RATIO)}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, keep-outs %.0f um2, core %.0f um2" \
    $cell_area $macro_area $keepout_area $core_area]

# The arrangement needs a least width and height for its channels. Where the outline from the
# utilization is smaller, it grows at the same aspect, and the utilization falls short of its aim.
lassign [macro_core_minimum] least_width least_height
set growth [expr {max(1.0, $least_width / $core_width, $least_height / $core_height)}]
if {$growth > 1.0} {
    puts [format "floorplan: outline grown by %.1f%% to hold the SRAM channels" [expr {($growth - 1) * 100}]]
    set core_width [expr {$core_width * $growth}]
    set core_height [expr {$core_height * $growth}]
}

set site_width 0.46
set row_height 2.72
set margin $::env(CORE_MARGIN)
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_x0 [expr {ceil($margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($margin / $row_height) * $row_height}]
set die_x1 [expr {$core_x0 + $core_width + $core_x0}]
set die_y1 [expr {$core_y0 + $core_height + $core_y0}]
initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
make_tracks
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_x1 $die_y1 $core_width $core_height]

# SRAMs, keep-outs and taps
place_srams
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL)

# pins on the north edge, west to east in the order of the pin file
set pins {}
set order [open $::env(PIN_ORDER)]
while {[gets $order line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend pins $line }
}
close $order
set ports [llength [$block getBTerms]]
if {[llength $pins] != $ports} { error "pin order names [llength $pins] pins, the netlist has $ports" }
set layer [[$block getTech] findLayer $::env(PIN_LAYER)]
set track_pitch [expr {double([$layer getPitchX]) / $dbu}]
set track_offset [expr {double([$layer getOffsetX]) / $dbu}]
# With CENTRE_PIN set, that pin stands at the middle of the edge and the pins on each side of it
# keep their order, evenly spaced; else all pins are evenly spaced.
set first_x $::env(PIN_MARGIN)
set last_x [expr {$die_x1 - $first_x}]
set centre_index [expr {[llength $pins] - 1}]
set centre_x $last_x
if {$::env(CENTRE_PIN) ne ""} {
    set centre_index [lsearch -exact $pins $::env(CENTRE_PIN)]
    if {$centre_index < 1 || $centre_index >= [llength $pins] - 1} { error "no pin $::env(CENTRE_PIN) inside the pin order" }
    set centre_x [expr {$die_x1 / 2}]
}
set west_step [expr {($centre_x - $first_x) / $centre_index}]
set east_step [expr {$centre_index < [llength $pins] - 1 ? ($last_x - $centre_x) / ([llength $pins] - 1 - $centre_index) : 0}]
set index 0
foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} { error "pin order names $pin, which is no port" }
    if {$index <= $centre_index} {
        set x [expr {$first_x + $index * $west_step}]
    } else {
        set x [expr {$centre_x + ($index - $centre_index) * $east_step}]
    }
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $pin -layer $::env(PIN_LAYER) -location [list $x $die_y1] \
        -pin_size {0.28 2.0} -force_to_die_boundary -placed_status
    incr index
}

scan_swap

source $::env(FLOW_DIR)/pdn.tcl

report_design_area
write_db $::env(RESULT_DIR)/prd.odb
write_def $::env(RESULT_DIR)/prd.def
