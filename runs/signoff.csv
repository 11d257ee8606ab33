name,figure,value
prd,bench_cycles,687801
prd,bench_lost_beats,0
prd,bench_report_latency_cycles,3739
prd,cell_area_um2,1.17355e+06
prd,core_area_um2,6.08151e+06
prd,die_area_um2,6.18928e+06
prd,excepted_endpoints,350
prd,exceptions,11
prd,hold_slack_ns,0.032875
prd,max_delays_ns,30
prd,period_ns,10
prd,power_mw,199.26
prd,setup_slack_ns,0.54823
prd,synth_cells,90168
prd,timed_endpoints,90727
prd,wire_length_um,5.2245e+06
