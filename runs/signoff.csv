name,figure,value
rbc_bank,bench_consumer_update_stall_cycles,34
rbc_bank,bench_evict_regime_read_lines_per_kilocycle,167
rbc_bank,bench_evict_regime_write_lines_per_kilocycle,167
rbc_bank,bench_read_burst_stall_cycles,305
rbc_bank,bench_read_hit_latency_cycles,12
rbc_bank,bench_read_lines_per_kilocycle,997
rbc_bank,bench_write_lines_per_kilocycle,990
rbc_bank,cell_area_um2,5341.67
rbc_bank,core_area_um2,20860.1
rbc_bank,die_area_um2,20860.1
rbc_bank,excepted_endpoints,0
rbc_bank,exceptions,3
rbc_bank,hold_slack_ns,0.008615
rbc_bank,period_ns,0.888
rbc_bank,power_mw,59.9775
rbc_bank,setup_slack_ns,0.045998
rbc_bank,synth_cells,23226
rbc_bank,timed_endpoints,41866
rbc_bank,wire_length_um,405582
