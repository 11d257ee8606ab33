# Slew at ss in the func mode, as the sign-off's timer reads it
#
# Runs in OpenROAD, whose timer the sign-off uses, on a DEF and the slow corner's SPEF that the ECO
# stage writes. The layout tool's own timer reads the far-end slew of long RC nets lower: on the
# layout of eco-3 it read 0.695 ns where this one reads 1.076 ns, on the same SPEF, at the end of a
# 0.42 pF, 2.3 kohm net that detailed routing had sent round an SRAM channel. Writes each pin whose
# slew is over (1 - margin) of its limit, one a line: pin, slew, limit. A pin that can't be
# timed, or a report line that can't be read, stops the run.

foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
# The design is flat, and many of its names hold a '/', which the SPEF's divider would split: the
# SPEF is read through a copy whose divider is '|', as the sign-off reads its own. Read as it was,
# over a thousand nets inside the slices went unannotated, and five pins that the sign-off read at
# up to 1.81 ns were missed (eco-5).
set copy $::env(CHECK_OUT).spef
exec sed {1,40s/^\*DIVIDER .*/*DIVIDER |/} $::env(CHECK_SPEF) > $copy
sta::set_path_divider |
read_spef $copy
sta::set_path_divider /
file delete $copy

set factor [expr {1.0 - $::env(CHECK_SLEW_MARGIN) / 100.0}]
with_output_to_variable text {report_check_types -max_slew -max_count 2000 -digits 4}
set out [open $::env(CHECK_OUT) w]
set read 0
set flagged 0
set worst 0.0
foreach line [split $text \n] {
    if {[regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+|\s*)$} $line]} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> pin limit slew]} {
        error "slew check: unread report line: $line"
    }
    incr read
    set worst [expr {max($worst, $slew / $limit)}]
    if {$slew > $factor * $limit} {
        puts $out "$pin $slew $limit"
        incr flagged
    }
}
close $out
if {$read == 0} { error "slew check: the report lists no pin" }
puts [format "slew check: %d pins read, %d over %.2f of their limit, worst at %.3f" $read $flagged $factor $worst]
