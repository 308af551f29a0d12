name,figure,value
wtu,bench_halt_cycles,0
wtu,bench_issue_cycles,5
wtu,bench_lookup_pct,100
wtu,bench_wbeat_pct,100
wtu,cell_area_um2,5324.06
wtu,core_area_um2,31454.8
wtu,die_area_um2,33050.7
wtu,excepted_endpoints,3200
wtu,exceptions,69
wtu,hold_slack_ns,0.007029
wtu,max_delays_ns,1.111
wtu,period_ns,1.111
wtu,power_mw,125.865
wtu,setup_slack_ns,0.017049
wtu,synth_cells,31194
wtu,timed_endpoints,31712
wtu,wire_length_um,249260
