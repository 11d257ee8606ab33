# Timing model of prd at one corner in the func mode

set corner $::env(CORNER)
read_liberty $::env(CORNER_LIB)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_db $::env(ECO_DB)
read_spef $::env(SPEF)

# The model is written from the functional constraints without their driving cells, because
# write_timing_model counts an input's driver into every arc that starts there.
set sdc_in [open $::env(SDC_FUNC)]
set sdc_out [open $::env(WORK_DIR)/model_$corner.sdc w]
set dropped 0
while {[gets $sdc_in line] >= 0} {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    puts $sdc_out $line
}
close $sdc_in
close $sdc_out
if {!$dropped} { error "no set_driving_cell line in $::env(SDC_FUNC)" }
set ::clock_tree_built 1
read_sdc $::env(WORK_DIR)/model_$corner.sdc
set_propagated_clock [all_clocks]

report_checks -path_delay min_max -format end -group_path_count 3
foreach side {max min} {
    with_output_to_variable text [list report_worst_slack -$side -digits 3]
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack]} { error "no worst slack in: $text" }
    puts [format "handoff: %s worst %s slack %.3f ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
}
foreach clock {clk smp_clk} {
    puts [format "handoff: %s %s mean arrival at the registers %.3f ns" $corner $clock [mean_clock_arrival $clock]]
}

set raw $::env(WORK_DIR)/prd_$corner.lib
write_timing_model -library_name prd_$corner -cell_name prd $raw

# model with a header that marks it as an estimate
set in [open $raw]
set model [read $in]
close $in
set out [open $::env(RESULT_DIR)/prd_$corner.lib.new w]
puts $out "/*"
puts $out " * prd at $corner in the func mode, from the routed design and its parasitics as the"
puts $out " * sign-off extracts them, with its derates. Every figure is an estimate: the SRAM macros"
puts $out " * have a typical view only, which stands for them at every corner."
puts $out " */"
puts -nonewline $out $model
close $out
file rename -force $::env(RESULT_DIR)/prd_$corner.lib.new $::env(RESULT_DIR)/prd_$corner.lib
puts "handoff: $corner model written"
