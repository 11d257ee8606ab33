# Extraction of the routed wires for the timer
#
# The layout tool's own extraction read about 8% more capacitance on signal nets and less on the
# clock trunks than the sign-off's, which moved setup by 0.1 ns. Each corner is therefore
# extracted by OpenROAD from the DEF, with the sign-off's rules, in sessions that run side by side.
# Scenes named *fast take the minimum rules, all others the maximum.
proc extract_corners {scenes} {
    set def $::env(RESULT_DIR)/extract.def
    write_def $def
    lassign $::env(EXTRACTION_RULES) slow_rules fast_rules
    set jobs {}
    foreach {kind rules} [list slow $slow_rules fast $fast_rules] {
        set spef $::env(RESULT_DIR)/$kind.spef
        file delete -force $spef
        set ::env(EXTRACT_LEFS) [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(SRAM_LEFS)]
        set ::env(EXTRACT_DEF) $def
        set ::env(EXTRACT_CORNER) $kind
        set ::env(EXTRACT_RULES) $rules
        set ::env(EXTRACT_SPEF) $spef
        lappend jobs $kind [open |[list $::env(OPENROAD) -no_init -no_splash -threads 1 -exit \
            $::env(FLOW_DIR)/extract_corner.tcl 2>@1] r]
    }
    foreach {kind channel} $jobs {
        set log [open $::env(RESULT_DIR)/extract_$kind.log w]
        puts -nonewline $log [read $channel]
        close $log
        if {[catch {close $channel} message]} { error "extraction at the $kind corner failed: $message" }
        if {![file exists $::env(RESULT_DIR)/$kind.spef]} { error "extraction at the $kind corner wrote no SPEF" }
    }
    foreach scene $scenes {
        set kind [expr {[string match *fast $scene] ? "fast" : "slow"}]
        read_spef -corner $scene $::env(RESULT_DIR)/$kind.spef
    }
    file delete $def
}
