# Reference synthesis of prd for IHP SG13G2 at slow_1p08V_125C

set top        $::env(DESIGN_TOP)
set out_dir    $::env(IHP_DIR)
set ihp        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_names {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count $::env(THREADS)

# libraries, standard cells first
set libraries [list $ihp/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach name $sram_names {
    lappend libraries $ihp/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
}
foreach library $libraries {
    read_liberty $library
}
# Pads, antenna and hold cells are no logic. The gate without a test enable is barred so that
# every inferred gate can be held open in test mode.
set_dont_use {sg13g2_IOPad* sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1}

read_lef -tech $ihp/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $ihp/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach name $sram_names {
    read_lef $ihp/sg13g2_sram/lef/$name.lef
}

# registers as written, as in the sky130 build
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy $::env(SYNTH_KEEP_MODULES)
set gate_cell sg13g2_slgcp_1
set_clock_gating -cells $gate_cell -min_bits 4

read_rtl -top $top {*}$::env(IHP_DESIGN_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(IHP_SDC)

synthesize -effort medium

file mkdir $out_dir
write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cells_by_module.rpt
report_estimate > $out_dir/estimate.rpt

# synthesis report
# Timing is at the period of the constraints (-as_given), with ideal clocks, wires by fan-out and
# no repair, so its slack is worse than the layout estimate of FLOW-040 (estimate.rpt).
proc append_section {report title lines} {
    set channel [open $report a]
    puts $channel "\n## $title"
    foreach line $lines {
        puts $channel $line
    }
    close $channel
}

set report $out_dir/synth.rpt
set channel [open $report w]
puts $channel "IHP reference synthesis of $top"
close $channel

append_section $report libraries $libraries
set clock_lines {}
foreach clock [all_clocks] {
    lappend clock_lines "[get_name $clock] period [format %.3f [get_property $clock period]]"
}
append_section $report clocks $clock_lines

append_section $report summary {}
report_results >> $report

append_section $report "cells by type" {}
report_cell_usage -flat >> $report

append_section $report area {}
report_design_area >> $report

append_section $report timing {}
report_worst_slack -max -as_given >> $report

# worst setup slack by path group
# group_path is accepted but sorts no report, so each group is one report_checks between its
# starts and ends. Removal, like hold, is not timed, so the reset groups hold the recovery checks
# and the paths from the reset ports.
proc group_line {report name args} {
    set scratch $report.group
    report_checks -as_given -format end -path_count 1 {*}$args > $scratch
    set channel [open $scratch]
    set text [read $channel]
    close $channel
    file delete $scratch
    if {[regexp -line {^Endpoint (.+), slack (\S+), from (.+)$} $text -> end slack start]} {
        return "group $name: slack $slack from $start to $end"
    }
    return "group $name: no path"
}

foreach pin [all_registers -async_pins] {
    set async_pin([get_full_name $pin]) 1
}
set clock_names {}
set all_data_pins {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend clock_names $name
    set clock_pins($name) [all_registers -clock $name -clock_pins]
    set data_pins($name) {}
    foreach pin [all_registers -clock $name -data_pins] {
        if {![info exists async_pin([get_full_name $pin])]} {
            lappend data_pins($name) $pin
        }
    }
    lappend all_data_pins {*}$data_pins($name)
}
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $gate_cell" *] \
    -filter "name == GATE"]

set group_lines {}
foreach launch $clock_names {
    foreach capture $clock_names {
        lappend group_lines [group_line $report "$launch to $capture" \
            -from $clock_pins($launch) -to $data_pins($capture)]
    }
}
lappend group_lines [group_line $report "inputs to registers" -from [all_inputs -no_clocks] -to $all_data_pins]
lappend group_lines [group_line $report "registers to outputs" -from [all_registers -clock_pins] -to [all_outputs]]
lappend group_lines [group_line $report "clock gate enables" -to $gate_enables]
lappend group_lines [group_line $report "reset recovery" -to [all_registers -async_pins]]
foreach port {rst_n smp_rst_n} {
    lappend group_lines [group_line $report "from $port" -from [get_ports $port]]
}
set channel [open $report a]
foreach line $group_lines {
    puts $channel $line
}
close $channel

report_checks -as_given -path_count 10 -format end >> $report
report_checks -as_given -path_count 1 >> $report

# Instances without a Liberty cell are black boxes or generic gates left unmapped.
set unmapped [get_cells -hierarchical -quiet -filter "!defined(liberty_cell)" *]
set unmapped_lines [list "unmapped instances [llength $unmapped]"]
foreach cell [lrange $unmapped 0 9] {
    lappend unmapped_lines "[get_full_name $cell] [get_property $cell ref_name]"
}
append_section $report unmapped $unmapped_lines
