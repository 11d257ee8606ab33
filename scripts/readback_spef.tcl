# Read-back of one corner's hand-off SPEF of prd on the hand-off netlist

proc fail {message} {
    puts "readback: spef FAILED: $message"
    exit 1
}

foreach name {CORNER CELL_LIB SRAM_LIBS NETLIST SPEF} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach file [list $::env(CELL_LIB) {*}$::env(SRAM_LIBS) $::env(NETLIST) $::env(SPEF)] {
    if {![file readable $file]} { fail "no file $file" }
}
set corner $::env(CORNER)

read_liberty $::env(CELL_LIB)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
if {[catch {link_design prd} message]} { fail "$corner: the netlist does not link: $message" }
if {[catch {read_spef $::env(SPEF)} message]} { fail "$corner: $::env(SPEF) not read: $message" }

set nets 0
set in [open $::env(SPEF)]
while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} { incr nets }
}
close $in

with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    fail "$corner: no counts in the annotation report"
}
if {$partial} { fail "$corner: $partial drivers are partly annotated" }

# A driver with no net, or on a net that has no load, has nothing to annotate. Any other is a
# fault of the SPEF.
set open_pins 0
set lone_drivers 0
set missing {}
foreach line [split $report \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} { fail "$corner: the report names $name, which is not in the netlist" }
        lappend missing $name
        continue
    }
    set net [[lindex $pin 0] net]
    if {$net eq "NULL"} {
        incr open_pins
    } elseif {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
        incr lone_drivers
    } else {
        lappend missing $name
    }
}
if {$open_pins + $lone_drivers + [llength $missing] != $unannotated} {
    fail "$corner: $unannotated unannotated drivers reported, [expr {$open_pins + $lone_drivers + [llength $missing]}] read"
}
if {[llength $missing]} {
    fail "$corner: [llength $missing] drivers of loaded nets have no parasitics, such as [lindex $missing 0]"
}
puts "readback: spef $corner $nets nets read, every loaded net annotated,\
    $unannotated drivers with nothing to annotate ($open_pins unconnected outputs, $lone_drivers nets without load)"
puts "readback: spef $corner passed"
