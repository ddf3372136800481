name,figure,value
tac_tile,bench_log_readout_clk_cycles_per_record,18
tac_tile,bench_stream_beats_per_kcycle,1000
tac_tile,bench_stream_latency_cycles,5
tac_tile,bench_workload_from_ns,491
tac_tile,bench_workload_to_ns,2277
tac_tile,cell_area_um2,4780.81
tac_tile,core_area_um2,8552.74
tac_tile,die_area_um2,8981.28
tac_tile,excepted_endpoints,1136
tac_tile,exceptions,14
tac_tile,hold_slack_ns,0.012467
tac_tile,max_delays_ns,9.667
tac_tile,period_ns,0.889
tac_tile,power_mw,11.6308
tac_tile,setup_slack_ns,0.083829
tac_tile,synth_cells,25732
tac_tile,timed_endpoints,29696
tac_tile,wire_length_um,156251
tac_tile-g1250,bench_log_readout_clk_cycles_per_record,20
tac_tile-g1250,bench_stream_beats_per_kcycle,1000
tac_tile-g1250,bench_stream_latency_cycles,5
tac_tile-g1250,bench_workload_from_ns,477
tac_tile-g1250,bench_workload_to_ns,2084
tac_tile-g1250,cell_area_um2,4817.35
tac_tile-g1250,core_area_um2,8552.74
tac_tile-g1250,die_area_um2,8981.28
tac_tile-g1250,excepted_endpoints,1136
tac_tile-g1250,exceptions,14
tac_tile-g1250,hold_slack_ns,0.013472
tac_tile-g1250,max_delays_ns,9.4
tac_tile-g1250,period_ns,0.8
tac_tile-g1250,power_mw,12.9769
tac_tile-g1250,setup_slack_ns,0.072195
tac_tile-g1250,synth_cells,25608
tac_tile-g1250,timed_endpoints,29696
tac_tile-g1250,wire_length_um,160134
tomur_tac,bench_log_readout_clk_cycles_per_record,18
tomur_tac,bench_stream_beats_per_kcycle,1000
tomur_tac,bench_stream_latency_cycles,5
tomur_tac,bench_workload_from_ns,491
tomur_tac,bench_workload_to_ns,2277
tomur_tac,cell_area_um2,1954.39
tomur_tac,core_area_um2,63930.4
tomur_tac,die_area_um2,147694
tomur_tac,excepted_endpoints,6577
tomur_tac,exceptions,62
tomur_tac,hold_slack_ns,0.001982
tomur_tac,max_delays_ns,31.889
tomur_tac,period_ns,0.889
tomur_tac,power_mw,120.865
tomur_tac,setup_slack_ns,0.031372
tomur_tac,synth_cells,6721
tomur_tac,timed_endpoints,18956
tomur_tac,wire_length_um,666184
tomur_tac-g1250,bench_log_readout_clk_cycles_per_record,20
tomur_tac-g1250,bench_stream_beats_per_kcycle,1000
tomur_tac-g1250,bench_stream_latency_cycles,5
tomur_tac-g1250,bench_workload_from_ns,477
tomur_tac-g1250,bench_workload_to_ns,2084
tomur_tac-g1250,cell_area_um2,2035.94
tomur_tac-g1250,core_area_um2,63930.4
tomur_tac-g1250,die_area_um2,147694
tomur_tac-g1250,excepted_endpoints,6591
tomur_tac-g1250,exceptions,61
tomur_tac-g1250,hold_slack_ns,0.006031
tomur_tac-g1250,max_delays_ns,31.8
tomur_tac-g1250,period_ns,0.8
tomur_tac-g1250,power_mw,134.953
tomur_tac-g1250,setup_slack_ns,0.026312
tomur_tac-g1250,synth_cells,6742
tomur_tac-g1250,timed_endpoints,18973
tomur_tac-g1250,wire_length_um,669276
tomur_tac-r1,bench_log_readout_clk_cycles_per_record,18
tomur_tac-r1,bench_stream_beats_per_kcycle,1000
tomur_tac-r1,bench_stream_latency_cycles,5
tomur_tac-r1,bench_workload_from_ns,491
tomur_tac-r1,bench_workload_to_ns,2277
tomur_tac-r1,cell_area_um2,1954.39
tomur_tac-r1,core_area_um2,63930.4
tomur_tac-r1,die_area_um2,147694
tomur_tac-r1,excepted_endpoints,6577
tomur_tac-r1,exceptions,62
tomur_tac-r1,hold_slack_ns,0.001962
tomur_tac-r1,max_delays_ns,31.889
tomur_tac-r1,period_ns,0.889
tomur_tac-r1,power_mw,120.867
tomur_tac-r1,setup_slack_ns,0.031372
tomur_tac-r1,synth_cells,6701
tomur_tac-r1,timed_endpoints,18959
tomur_tac-r1,wire_length_um,667173
