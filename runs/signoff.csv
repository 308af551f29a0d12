name,figure,value
wtu,bench_halt_cycles,0
wtu,bench_issue_cycles,5
wtu,bench_lookup_pct,100
wtu,bench_wbeat_pct,100
wtu,cell_area_um2,5330.29
wtu,core_area_um2,31454.8
wtu,die_area_um2,33050.7
wtu,excepted_endpoints,3216
wtu,exceptions,69
wtu,hold_slack_ns,0.007942
wtu,max_delays_ns,1.111
wtu,period_ns,1.111
wtu,power_mw,125.94
wtu,setup_slack_ns,0.012748
wtu,synth_cells,30573
wtu,timed_endpoints,31702
wtu,wire_length_um,250470
wtu_eco1,bench_halt_cycles,0
wtu_eco1,bench_issue_cycles,5
wtu_eco1,bench_lookup_pct,100
wtu_eco1,bench_wbeat_pct,100
wtu_eco1,cell_area_um2,5342.97
wtu_eco1,core_area_um2,31454.8
wtu_eco1,die_area_um2,33050.7
wtu_eco1,excepted_endpoints,3200
wtu_eco1,exceptions,69
wtu_eco1,hold_slack_ns,0.007023
wtu_eco1,max_delays_ns,1.111
wtu_eco1,period_ns,1.111
wtu_eco1,power_mw,125.877
wtu_eco1,setup_slack_ns,0.016398
wtu_eco1,synth_cells,31233
wtu_eco1,timed_endpoints,31714
wtu_eco1,wire_length_um,251612
