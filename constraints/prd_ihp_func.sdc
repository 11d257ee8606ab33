# Symira-PRD IHP reference build: the original 125 MHz slow-corner constraint, synthesis only

# clocks
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name smp_clk -period 32.552 [get_ports smp_clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 1.00 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

# test inputs are static in this mode
# Case analysis holds test_mode low, so the clock gates and reset synchronizers work as in the field.
set_case_analysis 0 [get_ports test_mode]
# Case analysis holds scan_en low, so the scan multiplexers pass functional data.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets
source /opt/signoff/sdc.tcl
set smp_outside [at_mean_arrival smp_clk]
set core_outside [at_mean_arrival clk]

set smp_inputs [get_ports {smp_data[*] smp_valid smp_carrier[*] smp_cfg smp_frame}]
set_input_delay {*}$smp_outside -max 13.0 $smp_inputs
set_input_delay {*}$smp_outside -min 0.0 $smp_inputs
set_input_delay {*}$smp_outside -max 13.03 [get_ports smp_rst_n]
set_input_delay {*}$smp_outside -min 0.0 [get_ports smp_rst_n]

set_output_delay {*}$core_outside -max 5.0 [get_ports {rpt_data[*] rpt_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rpt_data[*] rpt_valid}]
set_input_delay {*}$core_outside -max 5.0 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rpt_ready]

set core_other_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 3.2 $core_other_inputs
set_input_delay {*}$core_outside -min 0.0 $core_other_inputs
set_output_delay {*}$core_outside -max 3.2 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# crossings between the sample and core clocks
# Every path between the two clocks passes the ingress FIFO's Gray pointers, its held entries, or a
# two-flop synchronizer, so each is bounded to one core period and its hold check is dropped.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks smp_clk]
# The two clocks have no phase relation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]
