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
hdmc-release_1_0_1,bench_latency_cycles,9
hdmc-release_1_0_1,bench_vectors_per_kcycle,1000
hdmc-release_1_0_1,cell_area_um2,6437.43
hdmc-release_1_0_1,core_area_um2,15407.4
hdmc-release_1_0_1,die_area_um2,16098.8
hdmc-release_1_0_1,excepted_endpoints,3044
hdmc-release_1_0_1,exceptions,15
hdmc-release_1_0_1,hold_slack_ns,0.013225
hdmc-release_1_0_1,latency_spread_cycles,0
hdmc-release_1_0_1,max_delays_ns,0.889
hdmc-release_1_0_1,period_ns,0.889
hdmc-release_1_0_1,power_mw,91.7138
hdmc-release_1_0_1,setup_slack_ns,0.008831
hdmc-release_1_0_1,synth_cells,40721
hdmc-release_1_0_1,timed_endpoints,19806
hdmc-release_1_0_1,wire_length_um,237189
hdmc-release_1_1,bench_latency_cycles,9
hdmc-release_1_1,bench_vectors_per_kcycle,1000
hdmc-release_1_1,cell_area_um2,6442.35
hdmc-release_1_1,core_area_um2,15407.4
hdmc-release_1_1,die_area_um2,16098.8
hdmc-release_1_1,excepted_endpoints,3048
hdmc-release_1_1,exceptions,15
hdmc-release_1_1,hold_slack_ns,0.014354
hdmc-release_1_1,latency_spread_cycles,0
hdmc-release_1_1,max_delays_ns,0.889
hdmc-release_1_1,period_ns,0.889
hdmc-release_1_1,power_mw,91.7507
hdmc-release_1_1,setup_slack_ns,0.003438
hdmc-release_1_1,synth_cells,40574
hdmc-release_1_1,timed_endpoints,19814
hdmc-release_1_1,wire_length_um,238535
hdmc-release_1_1_1,bench_latency_cycles,9
hdmc-release_1_1_1,bench_vectors_per_kcycle,1000
hdmc-release_1_1_1,cell_area_um2,6442.2
hdmc-release_1_1_1,core_area_um2,15407.4
hdmc-release_1_1_1,die_area_um2,16098.8
hdmc-release_1_1_1,excepted_endpoints,3048
hdmc-release_1_1_1,exceptions,15
hdmc-release_1_1_1,hold_slack_ns,0.014196
hdmc-release_1_1_1,latency_spread_cycles,0
hdmc-release_1_1_1,max_delays_ns,0.889
hdmc-release_1_1_1,period_ns,0.889
hdmc-release_1_1_1,power_mw,91.7209
hdmc-release_1_1_1,setup_slack_ns,0.003276
hdmc-release_1_1_1,synth_cells,40325
hdmc-release_1_1_1,timed_endpoints,19810
hdmc-release_1_1_1,wire_length_um,238596
hdmc-release_1_2,bench_latency_cycles,9
hdmc-release_1_2,bench_vectors_per_kcycle,1000
hdmc-release_1_2,cell_area_um2,6106.29
hdmc-release_1_2,core_area_um2,15407.4
hdmc-release_1_2,die_area_um2,16098.8
hdmc-release_1_2,excepted_endpoints,3048
hdmc-release_1_2,exceptions,15
hdmc-release_1_2,hold_slack_ns,0.005344
hdmc-release_1_2,latency_spread_cycles,0
hdmc-release_1_2,max_delays_ns,0.889
hdmc-release_1_2,period_ns,0.889
hdmc-release_1_2,power_mw,64.4342
hdmc-release_1_2,setup_slack_ns,0.008394
hdmc-release_1_2,synth_cells,40881
hdmc-release_1_2,timed_endpoints,19846
hdmc-release_1_2,wire_length_um,255174
hdmc-release_1_2_1,bench_latency_cycles,9
hdmc-release_1_2_1,bench_vectors_per_kcycle,1000
hdmc-release_1_2_1,cell_area_um2,6106.22
hdmc-release_1_2_1,core_area_um2,15407.4
hdmc-release_1_2_1,die_area_um2,16098.8
hdmc-release_1_2_1,excepted_endpoints,3048
hdmc-release_1_2_1,exceptions,15
hdmc-release_1_2_1,hold_slack_ns,0.005436
hdmc-release_1_2_1,latency_spread_cycles,0
hdmc-release_1_2_1,max_delays_ns,0.889
hdmc-release_1_2_1,period_ns,0.889
hdmc-release_1_2_1,power_mw,64.4066
hdmc-release_1_2_1,setup_slack_ns,0.007352
hdmc-release_1_2_1,synth_cells,41204
hdmc-release_1_2_1,timed_endpoints,19842
hdmc-release_1_2_1,wire_length_um,255244
hdmc-release_1_3,bench_latency_cycles,9
hdmc-release_1_3,bench_vectors_per_kcycle,1000
hdmc-release_1_3,cell_area_um2,6408.58
hdmc-release_1_3,core_area_um2,15407.4
hdmc-release_1_3,die_area_um2,16098.8
hdmc-release_1_3,excepted_endpoints,3068
hdmc-release_1_3,exceptions,15
hdmc-release_1_3,hold_slack_ns,0.007248
hdmc-release_1_3,latency_spread_cycles,0
hdmc-release_1_3,max_delays_ns,1.689
hdmc-release_1_3,period_ns,0.8
hdmc-release_1_3,power_mw,70.9607
hdmc-release_1_3,setup_slack_ns,0.009802
hdmc-release_1_3,synth_cells,46115
hdmc-release_1_3,timed_endpoints,19636
hdmc-release_1_3,wire_length_um,252202
