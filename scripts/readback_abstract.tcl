# Read-back of the hand-off LEF and timing models of prd under a small top

proc fail {message} {
    puts "readback: abstract FAILED: $message"
    exit 1
}

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

foreach name {TECH_LEF BLOCK_LEF MODELS SDC SHIFT_SDC PIN_ORDER WORK_DIR} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach {corner model} $::env(MODELS) {
    if {![file readable $model]} { fail "no model $model" }
}

# LEF: outline, pins on the north edge, supply pins at the strap ends, obstructions
read_lef $::env(TECH_LEF)
if {[catch {read_lef $::env(BLOCK_LEF)} message]} { fail "LEF not read: $message" }
set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster prd]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} { fail "no macro prd in $::env(BLOCK_LEF)" }
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
if {[$master getType] ne "BLOCK"} { fail "prd is of class [$master getType], not BLOCK" }
if {$width == 0 || $height == 0} { fail "prd has no size" }

set expected {}
set order [open $::env(PIN_ORDER)]
while {[gets $order line] >= 0} {
    if {$line ne "" && ![string match #* $line]} { lappend expected $line }
}
close $order

set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    if {![llength $boxes]} { fail "pin $name has no shape" }
    if {[$mterm getSigType] in {POWER GROUND}} {
        set ends {west 0 east 0}
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ne "met5"} { fail "supply pin $name has a shape off met5" }
            if {[$box xMin] == 0} { dict incr ends west }
            if {[$box xMax] == $width} { dict incr ends east }
        }
        if {[dict get $ends west] == 0 || [dict get $ends west] != [dict get $ends east]} {
            fail "supply pin $name has [dict get $ends west] west and [dict get $ends east] east ends"
        }
        dict set supplies $name [dict get $ends west]
        continue
    }
    foreach box $boxes {
        if {[$box yMax] != $height} { fail "pin $name does not reach the north edge" }
    }
    dict set signals $name [list [$mterm getIoType] [[lindex $boxes 0] xMin]]
}
if {[lsort [dict keys $signals]] ne [lsort $expected]} {
    fail "the LEF has [dict size $signals] signal pins, the pin-order file [llength $expected], or their names differ"
}
set west_to_east [lmap item [lsort -integer -index 1 [lmap {name value} $signals { list $name [lindex $value 1] }]] { lindex $item 0 }]
if {$west_to_east ne $expected} { fail "the LEF's pins are not in the order of the pin-order file" }
if {[lsort [dict keys $supplies]] ne {VGND VPWR}} { fail "supply pins are [dict keys $supplies], not VPWR and VGND" }

set blocked {}
foreach box [$master getObstructions] { dict incr blocked [[$box getTechLayer] getName] }
foreach layer {met1 met2 met3 met4 met5} {
    if {![dict exists $blocked $layer]} { fail "no obstruction on $layer" }
}
set straps [expr {[dict get $supplies VPWR] + [dict get $supplies VGND]}]
if {[dict get $blocked met5] != $straps} {
    fail "[dict get $blocked met5] met5 obstructions for $straps straps"
}
puts "readback: abstract LEF prd [um $width] x [um $height] um, [dict size $signals] signal pins on the north edge in pin order,\
    VPWR and VGND with $straps met5 straps (ends at both edges), obstructions on [lsort [dict keys $blocked]]"

# a top that wires every pin of prd to a port of its own name
set buses {}
foreach name $expected {
    lassign [dict get $signals $name] direction
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        set high [expr {[dict exists $buses $base] ? [lindex [dict get $buses $base] 1] : -1}]
        dict set buses $base [list $direction [expr {max($bit, $high)}]]
    } else {
        dict set buses $name [list $direction -1]
    }
}
set top [open $::env(WORK_DIR)/handoff_top.v w]
puts $top "module handoff_top ([join [dict keys $buses] {, }]);"
dict for {base value} $buses {
    lassign $value direction high
    puts $top "  [string tolower $direction] [expr {$high >= 0 ? "\[$high:0\] " : ""}]$base;"
}
puts $top "  prd u_prd ([join [lmap base [dict keys $buses] { string cat . $base ( $base ) }] {, }]);"
puts $top "endmodule"
close $top

# timing models, one corner each
set corners [dict keys $::env(MODELS)]
define_corners {*}$corners
foreach {corner model} $::env(MODELS) {
    if {[catch {read_liberty -corner $corner $model} message]} { fail "$model not read: $message" }
    set cell [get_lib_cells -quiet */prd]
    if {![llength $cell]} { fail "$model holds no cell prd" }
}
read_verilog $::env(WORK_DIR)/handoff_top.v
if {[catch {link_design handoff_top} message]} { fail "the top does not link: $message" }
set model_pins [lsort [lmap pin [get_pins u_prd/*] { get_property $pin lib_pin_name }]]
if {$model_pins ne [lsort $expected]} {
    fail "the models have [llength $model_pins] pins and the LEF [llength $expected], or their names differ"
}

if {[catch {read_sdc $::env(SDC)} message]} { fail "$::env(SDC) not read: $message" }
set_propagated_clock [all_clocks]

# Figures of each corner, counted from the clock edge at the top's pins: the window in which
# rpt_ready and smp_data[0] may change, from their hold and setup checks with no input delay,
# and the clock-to-output delay of rpt_data[0].
proc path_figure {corner side args} {
    set ends [find_timing_paths -corner $corner -path_delay $side {*}$args]
    if {![llength $ends]} { return "" }
    set end [lindex $ends 0]
    list [get_property $end slack] [get_property [get_property $end endpoint] full_name]
}
set probes {rpt_ready clk smp_data[0] smp_clk}
foreach {port clock} $probes { set_input_delay 0 -clock $clock [get_ports $port] }
set delays {}
foreach corner $corners {
    set line "readback: abstract $corner"
    foreach {port clock} $probes {
        set window {}
        foreach side {min max} {
            set figure [path_figure $corner $side -from [get_ports $port]]
            if {$figure eq ""} { fail "$corner: no $side path from $port into the model" }
            if {[lindex $figure 1] ne "u_prd/$port"} { fail "$corner: the $side path from $port ends at [lindex $figure 1]" }
            lappend window [expr {$side eq "min" ? -[lindex $figure 0] : [lindex $figure 0]}]
        }
        lassign $window earliest latest
        if {$latest <= $earliest} { fail "$corner: $port has no time to change ($earliest to $latest ns)" }
        append line [format " %s may change %.3f to %.3f ns after %s," $port $earliest $latest $clock]
    }
    set ends [find_timing_paths -corner $corner -path_delay max -to [get_ports {rpt_data[0]}]]
    if {![llength $ends]} { fail "$corner: no path from the model to rpt_data\[0\]" }
    set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
    dict set delays $corner $arrival
    puts [format "%s clk to rpt_data\[0\] %.3f ns" $line $arrival]
}

# With several corners in one writing session, the fast model would carry the slow delays.
set sorted [lsort -real -decreasing [dict values $delays]]
if {[dict values $delays] ne $sorted || [llength [lsort -unique $sorted]] != [llength $sorted]} {
    fail "clock-to-output delays of the corners [dict keys $delays] are not in falling order: [dict values $delays]"
}
# The shift mode's constraints are read last, because a second mode changes the scenes that
# the figures above are taken from.
set func_clocks [llength [all_clocks]]
if {[catch {read_sdc -mode shift $::env(SHIFT_SDC)} message]} { fail "$::env(SHIFT_SDC) not read: $message" }
set_mode shift
set shift_clocks [llength [all_clocks]]
if {$func_clocks != 2 || $shift_clocks != 2} {
    fail "$func_clocks clocks in func and $shift_clocks in shift, where both have clk and smp_clk"
}
puts "readback: abstract SDC of func and shift read at the top, two clocks in each"
puts "readback: abstract passed"
