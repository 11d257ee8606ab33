# Functional ECO of the routed layout (NETLIST_ECO = 1): the edits of flow/eco/netlist_patch.py,
# made on the database of release 1.3's netlist, inside the ECO stage's first round of edits, so
# that its legalisation and routing take the new cells and nets. In each of the three slices:
#
# * corr: shift_select loads min(repetitions, 3). Bits 1 and 0 take an OR of their data net and
#   bit 2's. The scan flip-flop of bit 2 is removed: its functional loads go to a tie cell's low
#   output, and the scan input of the next element of its chain to the removed flop's scan input.
# * slice_timing: while an occasion is abandoned, skip_count loads min(7, skip_count +
#   occasion_skipped), through a mux ahead of each bit's data pin.
#
# The sign-off's equiv check proves the final netlist equal to the synthesised one, which
# netlist_patch.py made, and make equivalence proves that equal to the RTL. Each edit must find
# exactly what it expects, or the stage stops. SCAN_LOG_IN gives the placement's chain lengths,
# which are printed again less the removed flops, for make scan-shift.

namespace eval eco_patch {
    variable block [ord::get_db_block]
    variable db [ord::get_db]
    variable names {}
    foreach inst [$block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {[string match {g_slice\[?\].u_slice/u_corr/shift_select*} $plain]
            || [string match {g_slice\[?\].u_slice/u_timing/*} $plain]} {
            dict set names $plain $inst
        }
    }

    proc inst {name} {
        variable names
        if {![dict exists $names $name]} { error "eco patch: no instance $name" }
        dict get $names $name
    }

    proc pin {inst pin} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco patch: no pin $pin on [$inst getName]" }
        return $iterm
    }

    proc net_of {inst pin} {
        set net [[pin $inst $pin] getNet]
        if {$net eq "NULL"} { error "eco patch: pin $pin of [$inst getName] is not connected" }
        return $net
    }

    # a new cell at the mean place of the given instances; the ECO stage puts it onto a row
    proc new_cell {master name near} {
        variable block
        variable db
        set cell [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master] $name]
        if {$cell eq "NULL"} { error "eco patch: cannot make $name" }
        set sx 0
        set sy 0
        foreach other $near {
            lassign [$other getLocation] x y
            incr sx $x
            incr sy $y
        }
        $cell setLocation [expr {$sx / [llength $near]}] [expr {$sy / [llength $near]}]
        $cell setPlacementStatus PLACED
        return $cell
    }

    proc new_net {name} {
        variable block
        set net [odb::dbNet_create $block $name]
        if {$net eq "NULL"} { error "eco patch: cannot make net $name" }
        return $net
    }

    proc attach {iterm net} {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }

    proc connect {cell pins} {
        foreach {pin net} $pins { attach [pin $cell $pin] $net }
    }

    # The next scan input that a net reaches through buffers, inverters and delay cells: a scan flop's SCD, a
    # lockup latch's D or a scan_out port; returns the net that element drives, or a port name.
    proc next_scan_element {net} {
        set frontier [list $net]
        for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
            set next_frontier {}
            foreach n $frontier {
                foreach bterm [$n getBTerms] {
                    if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
                }
                foreach iterm [$n getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    set mterm [[$iterm getMTerm] getName]
                    set scan_input [expr {$mterm eq "SCD" || ([string match scan_lockup_* [$inst getName]] && $mterm eq "D")}]
                    set passing [regexp {__(\w*buf\w*|\w*inv\w*|dly\w*)_\d+$} [[$inst getMaster] getName]]
                    if {!$scan_input && !$passing} continue
                    foreach out [$inst getITerms] {
                        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                        if {$scan_input} { return [list net [$out getNet]] }
                        lappend next_frontier [$out getNet]
                    }
                }
            }
            set frontier $next_frontier
        }
        error "eco patch: no scan element after net [$net getName]"
    }

    # the chain that a net lies on, by following the chain to its scan_out port
    proc chain_of {net} {
        for {set step 0} {$step < 4000} {incr step} {
            lassign [next_scan_element $net] kind value
            if {$kind eq "port"} {
                if {![regexp {^scan_out\[(\d)\]$} $value -> chain]} { error "eco patch: odd port $value" }
                return $chain
            }
            set net $value
        }
        error "eco patch: no scan_out within 4000 steps of [$net getName]"
    }

    variable sync [$block findInst {u_ingress/u_smp_down_sync.sync$_DFF_PN0_}]
    if {$sync eq "NULL"} { error "eco patch: no sample reset synchronizer" }
    variable removed {}
    for {set k 0} {$k < 3} {incr k} {
        set corr "g_slice\[$k\].u_slice/u_corr"
        set timing "g_slice\[$k\].u_slice/u_timing"
        set tag "eco_s$k"

        # corr: shift_select
        set flop2 [inst "$corr/shift_select\[2\]\$_DFFE_PN0P_"]
        set d2 [net_of $flop2 D]
        set scan_in [net_of $flop2 SCD]
        set q2 [net_of $flop2 Q]
        set chain [chain_of $q2]
        set functional {}
        set scan {}
        foreach iterm [$q2 getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_lockup_* [[$iterm getInst] getName]]} {
                lappend scan $iterm
            } else {
                lappend functional $iterm
            }
        }
        if {[llength $scan] != 1 || [llength $functional] < 1 || [llength [$q2 getBTerms]]} {
            error "eco patch: slice $k shift_select\[2\] drives [llength $scan] scan and [llength $functional] other loads"
        }
        set near [lmap iterm $functional { $iterm getInst }]
        odb::dbInst_destroy $flop2
        attach [lindex $scan 0] $scan_in
        set low [new_net "${tag}_shift_select_low"]
        set tie [new_cell conb_1 "${tag}_shift_select_tie" $near]
        connect $tie [list LO $low]
        foreach iterm $functional { attach $iterm $low }
        odb::dbNet_destroy $q2
        dict incr removed $chain
        for {set bit 0} {$bit < 2} {incr bit} {
            set flop [inst "$corr/shift_select\[$bit\]\$_DFFE_PN0P_"]
            set d [net_of $flop D]
            set out [new_net "${tag}_shift_select_d$bit"]
            set gate [new_cell or2_1 "${tag}_shift_select_or$bit" [list $flop]]
            connect $gate [list A $d B $d2 X $out]
            attach [pin $flop D] $out
        }

        # slice_timing: skip_count on abandon
        set collecting [net_of [inst "$timing/collecting\$_DFFE_PN0P_"] Q]
        set count {}
        set skipped {}
        set old_d {}
        set flops {}
        for {set bit 0} {$bit < 3} {incr bit} {
            set flop [inst "$timing/skip_count\[$bit\]\$_DFFE_PN0P_"]
            lappend flops $flop
            lappend count [net_of $flop Q]
            lappend old_d [net_of $flop D]
            lappend skipped [net_of [inst "$timing/occasion_skipped\[$bit\]\$_DFFE_PN0P_"] Q]
        }
        # cfg_enable at the data pin of the slice timing's register of it, and smp_down as the
        # inverse of the sample reset synchronizer's output: registers, whose pins carry those
        # signals whatever the layout's repair did to the gates that read them
        set cfg_enable [net_of [inst "$timing/s1_enable\$_DFFE_PN0P_"] D]
        set smp_running [net_of $sync Q]
        foreach name {enabled abandon c1 c2 s0 s1 s2 s3 r0 r1 r2 d0 d1 d2} {
            set n($name) [new_net "${tag}_skip_${name}_n"]
        }
        connect [new_cell and2_1 "${tag}_skip_enabled" $flops] [list A $smp_running B $cfg_enable X $n(enabled)]
        connect [new_cell and2b_1 "${tag}_skip_abandon" $flops] [list A_N $n(enabled) B $collecting X $n(abandon)]
        connect [new_cell ha_1 "${tag}_skip_add0" $flops] [list A [lindex $count 0] B [lindex $skipped 0] \
            COUT $n(c1) SUM $n(s0)]
        connect [new_cell fa_1 "${tag}_skip_add1" $flops] [list A [lindex $count 1] B [lindex $skipped 1] \
            CIN $n(c1) COUT $n(c2) SUM $n(s1)]
        connect [new_cell fa_1 "${tag}_skip_add2" $flops] [list A [lindex $count 2] B [lindex $skipped 2] \
            CIN $n(c2) COUT $n(s3) SUM $n(s2)]
        for {set bit 0} {$bit < 3} {incr bit} {
            connect [new_cell or2_1 "${tag}_skip_sat$bit" $flops] [list A $n(s$bit) B $n(s3) X $n(r$bit)]
            connect [new_cell mux2_1 "${tag}_skip_mux$bit" $flops] [list A0 [lindex $old_d $bit] A1 $n(r$bit) \
                S $n(abandon) X $n(d$bit)]
            attach [pin [lindex $flops $bit] D] $n(d$bit)
        }
    }

    # chain lengths for make scan-shift: the placement's, less the removed flops
    set lengths {}
    foreach line [split [read [open $::env(SCAN_LOG_IN)]] \n] {
        if {[regexp {^scan: chain (\d+) holds (\d+) flops$} $line -> chain flops]} { dict set lengths $chain $flops }
    }
    if {[dict size $lengths] != $::env(SCAN_CHAINS)} { error "eco patch: no chain lengths in $::env(SCAN_LOG_IN)" }
    dict for {chain flops} $lengths {
        if {[dict exists $removed $chain]} { set flops [expr {$flops - [dict get $removed $chain]}] }
        puts "scan: chain $chain holds $flops flops"
    }
    puts "eco patch: 3 correlators and 3 slice timing units patched, 3 flip-flops removed, 42 cells added"
}
