name,figure,value
hdmc,bench_latency_cycles,9
hdmc,bench_vectors_per_kcycle,1000
hdmc,cell_area_um2,6437.58
hdmc,core_area_um2,15407.4
hdmc,die_area_um2,16098.8
hdmc,excepted_endpoints,3044
hdmc,exceptions,15
hdmc,hold_slack_ns,0.013229
hdmc,latency_spread_cycles,0
hdmc,max_delays_ns,0.889
hdmc,period_ns,0.889
hdmc,power_mw,91.7437
hdmc,setup_slack_ns,0.008823
hdmc,synth_cells,40891
hdmc,timed_endpoints,19810
hdmc,wire_length_um,237102
