# Antenna check as the sign-off reads it, on a DEF that the ECO stage writes
#
# Runs in OpenROAD, whose check_antennas the sign-off uses. On the routed layout of release 1.1's
# trial v2 the layout tool's own check passed a net into an SRAM's din0 pin that this one read at a
# side-area ratio of 511 against 400 (26 of gate area where this one reads 89, and a diode counted
# that this one does not count). Writes each instance pin that breaks a rule, one a line.

foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set report $::env(CHECK_OUT).rpt
check_antennas -report_file $report
set text [read [open $report]]
file delete $report

set pins {}
set nets {}
set pin ""
set net ""
foreach line [split $text \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} { set pin ""; continue }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line]} {
        if {$pin eq ""} { error "antenna check: a violation of net $net names no pin" }
        dict set pins $pin 1
        dict set nets $net 1
    }
}
set out [open $::env(CHECK_OUT) w]
foreach pin [dict keys $pins] { puts $out $pin }
close $out
puts "antenna check: [dict size $nets] nets and [dict size $pins] pins break a rule"
