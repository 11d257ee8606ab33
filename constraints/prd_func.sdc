# Symira-PRD functional mode: core clock 100 MHz, sample clock 30.72 MHz, asynchronous

# clocks
create_clock -name clk -period 10.0 [get_ports clk]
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

# port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set smp_outside [at_mean_arrival smp_clk]
set core_outside [at_mean_arrival clk]

# sample bus and strobes
set smp_inputs [get_ports {smp_data[*] smp_valid smp_carrier[*] smp_cfg smp_frame}]
set_input_delay {*}$smp_outside -max 13.0 $smp_inputs
set_input_delay {*}$smp_outside -min 0.0 $smp_inputs
set_input_delay {*}$smp_outside -max 13.03 [get_ports smp_rst_n]
set_input_delay {*}$smp_outside -min 0.0 [get_ports smp_rst_n]

# report bus
set_output_delay {*}$core_outside -max 5.0 [get_ports {rpt_data[*] rpt_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rpt_data[*] rpt_valid}]
set_input_delay {*}$core_outside -max 5.0 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rpt_ready]

# core reset and test ports
set core_other_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 4.0 $core_other_inputs
set_input_delay {*}$core_outside -min 0.0 $core_other_inputs
set_output_delay {*}$core_outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
# The scan chains carry data only while scan_en is high, which is the shift mode, where these
# ports are timed. Here scan_en is held low, so a register's scan input never reaches its output
# and scan_in reaches no register: its paths keep only a loose bound, and no hold check, since
# some chains start in the sample clock's domain.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
# scan_out carries the last register of a chain, which has no functional value at the port.
set_false_path -to [get_ports {scan_out[*]}]

# crossings between the sample and core clocks
# Every path between the two clocks passes the ingress FIFO's Gray pointers, its held entries, or a
# two-flop synchronizer, so each is bounded to one core period and its hold check is dropped.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks smp_clk]
# The two clocks have no phase relation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]
