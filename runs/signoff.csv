name,figure,value
tpk,bench_cycles,12888
tpk,bench_latency_cycles,23
tpk,bench_search_cycles,31257
tpk,bench_tags_per_us,36.94
tpk,bench_workload_end_ns,157826
tpk,bench_workload_start_ns,10351
tpk,cell_area_um2,966382
tpk,core_area_um2,5.37305e+06
tpk,die_area_um2,5.47709e+06
tpk,excepted_endpoints,12882
tpk,exceptions,49
tpk,hold_slack_ns,0.050407
tpk,max_delays_ns,10
tpk,period_ns,12.5
tpk,power_mw,139.155
tpk,setup_slack_ns,0.013532
tpk,synth_cells,58273
tpk,timed_endpoints,70794
tpk,wire_length_um,4.49892e+06
