name,figure,value
tac_tile,bench_log_readout_clk_cycles_per_record,18
tac_tile,bench_stream_beats_per_kcycle,1000
tac_tile,bench_stream_latency_cycles,5
tac_tile,bench_workload_from_ns,491
tac_tile,bench_workload_to_ns,2277
tac_tile,cell_area_um2,5020.93
tac_tile,core_area_um2,8938.36
tac_tile,die_area_um2,9375.99
tac_tile,excepted_endpoints,1136
tac_tile,exceptions,14
tac_tile,hold_slack_ns,0.01762
tac_tile,max_delays_ns,9.667
tac_tile,period_ns,0.889
tac_tile,power_mw,11.7429
tac_tile,setup_slack_ns,0.093034
tac_tile,synth_cells,25732
tac_tile,timed_endpoints,29640
tac_tile,wire_length_um,153862
