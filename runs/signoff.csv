name,figure,value
tpk,bench_cycles,12888
tpk,bench_latency_cycles,23
tpk,bench_search_cycles,31257
tpk,bench_tags_per_us,36.94
tpk,bench_workload_end_ns,157826
tpk,bench_workload_start_ns,10351
tpk,cell_area_um2,859431
tpk,core_area_um2,5.37305e+06
tpk,die_area_um2,5.47709e+06
tpk,excepted_endpoints,1598
tpk,exceptions,50
tpk,hold_slack_ns,-1.12709
tpk,max_delays_ns,10
tpk,period_ns,12.5
tpk,power_mw,123.861
tpk,setup_slack_ns,-11.7778
tpk,synth_cells,55165
tpk,timed_endpoints,82852
tpk,wire_length_um,4.12786e+06
