# Symira-PRD on sky130: the specification's limits

kind = "block"
kit = "sky130hd"

# planned about 86,000 cells; this is the ceiling
cells = 172000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3.0

# signals on met1 to met4, met5 carries power only
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# estimated SRAM power, every macro active
[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0 }

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# sample clock, 30.72 MHz
[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 1.0]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = ["clk", "smp_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# sample bus and strobes, on the sample clock
[[timing.port]]
name = ["smp_data*", "smp_valid", "smp_carrier*", "smp_cfg", "smp_frame"]
modes = ["func"]
input_ns = [0.0, 13.0]

# report bus
[[timing.port]]
name = ["rpt_data*", "rpt_valid"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "rpt_ready"
modes = ["func"]
input_ns = [0.0, 5.0]

# every other port and mode, and the drivers and loads of all
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# every candidate reported within 4,000 cycles of the occasion's last symbol group
[[goal]]
figure = "bench_report_latency_cycles"
max = 4000

# four antennas of every slice accepted continuously
[[goal]]
figure = "bench_lost_beats"
max = 0

# the 1.6:1 outline at 56% starting utilization: 3,077 x 1,934 um from the area synthesized at
# RTL freeze, with room for a few hundred flip-flops more
[[goal]]
figure = "die_area_um2"
max = 5960000
