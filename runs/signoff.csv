name,figure,value
wtu,bench_halt_cycles,0
wtu,bench_lookup_pct,100
wtu,bench_wbeat_pct,100
wtu,cell_area_um2,5365.06
wtu,core_area_um2,31493.2
wtu,die_area_um2,33089.5
wtu,excepted_endpoints,3208
wtu,exceptions,69
wtu,hold_slack_ns,0.000393
wtu,max_delays_ns,1.111
wtu,period_ns,1.111
wtu,power_mw,126.933
wtu,setup_slack_ns,0.027488
wtu,synth_cells,31332
wtu,timed_endpoints,31688
wtu,wire_length_um,250572
