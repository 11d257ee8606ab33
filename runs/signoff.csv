name,figure,value
prd,bench_cycles,687801
prd,bench_lost_beats,0
prd,bench_report_latency_cycles,3739
prd,cell_area_um2,1.18269e+06
prd,core_area_um2,6.32099e+06
prd,die_area_um2,6.43085e+06
prd,excepted_endpoints,350
prd,exceptions,11
prd,hold_slack_ns,0.018926
prd,max_delays_ns,30
prd,period_ns,10
prd,power_mw,201.047
prd,setup_slack_ns,0.243087
prd,synth_cells,90168
prd,timed_endpoints,90727
prd,wire_length_um,5.50086e+06
