name,figure,value
rbc_bank,bench_consumer_update_stall_cycles,0
rbc_bank,bench_evict_regime_read_lines_per_kilocycle,166
rbc_bank,bench_evict_regime_write_lines_per_kilocycle,166
rbc_bank,bench_read_burst_stall_cycles,114
rbc_bank,bench_read_hit_latency_cycles,12
rbc_bank,bench_read_lines_per_kilocycle,1000
rbc_bank,bench_write_lines_per_kilocycle,999
rbc_bank,cell_area_um2,5460.11
rbc_bank,core_area_um2,21376.6
rbc_bank,die_area_um2,21376.6
rbc_bank,excepted_endpoints,0
rbc_bank,exceptions,3
rbc_bank,hold_slack_ns,0.014271
rbc_bank,period_ns,0.888
rbc_bank,power_mw,60.4671
rbc_bank,setup_slack_ns,0.021824
rbc_bank,synth_cells,23380
rbc_bank,timed_endpoints,41916
rbc_bank,wire_length_um,414112
