name,figure,value
fpc_slice,bench_hit_latency_cycles,8
fpc_slice,bench_hit_rate_pct,100
fpc_slice,cell_area_um2,5532.64
fpc_slice,core_area_um2,19991.6
fpc_slice,die_area_um2,20624.1
fpc_slice,excepted_endpoints,176
fpc_slice,exceptions,12
fpc_slice,hold_slack_ns,0.004123
fpc_slice,max_delays_ns,2.111
fpc_slice,period_ns,1.111
fpc_slice,power_mw,42.8735
fpc_slice,setup_slack_ns,0.016284
fpc_slice,synth_cells,34432
fpc_slice,timed_endpoints,38374
fpc_slice,wire_length_um,406164
