# Synthesis of prd for sky130hd at ss_100C_1v60

set top        $::env(DESIGN_TOP)
set out_dir    $::env(SYNTH_DIR)
set pdk        $::env(PDK_ROOT)/sky130A/libs.ref
set sram_names {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

set_thread_count $::env(THREADS)

# libraries
# The standard cells come first so that their units hold. The SRAMs have a typical view only.
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach name $sram_names {
    read_liberty [glob $pdk/sky130_sram_macros/lib/${name}_TT*.lib]
}
set_dont_use $::env(DONT_USE_CELLS)

# technology for the wire estimate
read_lef -tech $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach name $sram_names {
    read_lef $pdk/sky130_sram_macros/lef/$name.lef
}

# registers as written
# Every register of the source stays under its own name and polarity, so that the sign-off
# checks and the equivalence proof can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units keep their names for placement by region
set_keep_hierarchy $::env(SYNTH_KEEP_MODULES)

# clock gates
# The gate with a test enable is used, so that the scan step can hold every gate open in test mode.
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 4
# The report FIFO's shift enable comes back from the report arbiter in the north band, and a
# gate's enable is due before the gate's own early clock, so these registers keep a multiplexer.
set_clock_gating -except {*u_rpt_fifo*}

read_rtl -top $top {*}$::env(DESIGN_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FUNC)

# margin for layout
# The first placement lost about a third of the period on the butterfly adders against this
# estimate, so cells are timed 10% later than the layout's own derate.
set_timing_derate -late 1.15 -cell_delay

# inner stages and clock gate hints for the equivalence proof
# Both go to one folder, beside the netlist. They leave the netlist byte for byte as it was.
synthesize -effort medium -stages $out_dir/hints
write_hints $out_dir/hints

file mkdir $out_dir
write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cells_by_module.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate > $out_dir/estimate.rpt
report_wns -max > $out_dir/timing.rpt
report_checks -path_count 10 -format end >> $out_dir/timing.rpt
report_checks -path_count 1 >> $out_dir/timing.rpt
