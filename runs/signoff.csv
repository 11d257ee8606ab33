name,figure,value
prd,bench_cycles,687802
prd,bench_lost_beats,0
prd,bench_report_latency_cycles,3740
prd,cell_area_um2,1.17808e+06
prd,core_area_um2,6.09898e+06
prd,die_area_um2,6.2069e+06
prd,excepted_endpoints,350
prd,exceptions,11
prd,hold_slack_ns,0.037378
prd,max_delays_ns,30
prd,period_ns,10
prd,power_mw,200.601
prd,setup_slack_ns,0.061468
prd,synth_cells,89758
prd,timed_endpoints,92341
prd,wire_length_um,5.42299e+06
