name,figure,value
tpk,bench_cycles,12888
tpk,bench_latency_cycles,23
tpk,bench_search_cycles,31257
tpk,bench_tags_per_us,36.94
tpk,bench_workload_end_ns,157826
tpk,bench_workload_start_ns,10351
tpk,cell_area_um2,910526
tpk,core_area_um2,5.37305e+06
tpk,die_area_um2,5.47709e+06
tpk,excepted_endpoints,12509
tpk,exceptions,55
tpk,hold_slack_ns,0.035885
tpk,max_delays_ns,10
tpk,period_ns,12.5
tpk,power_mw,133.63
tpk,setup_slack_ns,0.025794
tpk,synth_cells,55818
tpk,timed_endpoints,68363
tpk,wire_length_um,4.16781e+06
