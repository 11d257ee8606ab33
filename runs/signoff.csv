name,figure,value
prd,bench_cycles,687802
prd,bench_lost_beats,0
prd,bench_report_latency_cycles,3740
prd,cell_area_um2,1.18308e+06
prd,core_area_um2,5.98347e+06
prd,die_area_um2,6.09038e+06
prd,excepted_endpoints,350
prd,exceptions,11
prd,hold_slack_ns,0.001229
prd,max_delays_ns,30
prd,period_ns,10
prd,power_mw,199.054
prd,setup_slack_ns,0.067423
prd,synth_cells,91340
prd,timed_endpoints,92369
prd,wire_length_um,5.6121e+06
