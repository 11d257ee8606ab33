# Reference synthesis of prd for IHP SG13G2 at slow_1p08V_125C

set top        $::env(DESIGN_TOP)
set out_dir    $::env(IHP_DIR)
set ihp        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_names {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count $::env(THREADS)

# libraries, standard cells first
read_liberty $ihp/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach name $sram_names {
    read_liberty $ihp/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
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
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

read_rtl -top $top {*}$::env(IHP_DESIGN_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(IHP_SDC)

synthesize -effort medium

file mkdir $out_dir
write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cells_by_module.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_wns -max > $out_dir/timing.rpt
report_checks -path_count 10 -format end >> $out_dir/timing.rpt
report_checks -path_count 1 >> $out_dir/timing.rpt
