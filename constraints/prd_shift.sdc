# Symira-PRD scan shift: one 25 MHz tester clock on both clock ports

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]
set_clock_uncertainty -setup 0.30 [get_clocks {clk smp_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk smp_clk}]

# test inputs
# Case analysis holds test_mode high: clock gates open, reset synchronizers bypassed.
set_case_analysis 1 [get_ports test_mode]
# Case analysis holds scan_en high, so every flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# transition limit
# The SRAM views ask 0.04 ns on address, mask and data pins, which no cell of the kit can drive.
# The design, those pins included, is held to 1.0 ns instead, and the pins are listed as macro
# pins in the sign-off configuration.
set_max_transition 1.0 [current_design]

# port budgets from the mean clock arrival, 40% of the tester period
source /opt/signoff/sdc.tcl
set smp_outside [at_mean_arrival smp_clk]
set core_outside [at_mean_arrival clk]

set smp_inputs [get_ports {smp_data[*] smp_valid smp_carrier[*] smp_cfg smp_frame smp_rst_n}]
set_input_delay {*}$smp_outside -max 16.0 $smp_inputs
set_input_delay {*}$smp_outside -min 0.0 $smp_inputs

set core_inputs [get_ports {rst_n rpt_ready test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 [get_ports {rpt_data[*] rpt_valid scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rpt_data[*] rpt_valid scan_out[*]}]
