name,figure,value
crieff_rbc,aspect_ratio,5.01319
crieff_rbc,bench_consumer_update_stall_cycles,0
crieff_rbc,bench_evict_regime_read_lines_per_kilocycle,163
crieff_rbc,bench_evict_regime_write_lines_per_kilocycle,163
crieff_rbc,bench_read_burst_stall_cycles,0
crieff_rbc,bench_read_hit_latency_cycles,12
crieff_rbc,bench_read_lines_per_kilocycle,1000
crieff_rbc,bench_write_lines_per_kilocycle,1000
crieff_rbc,cell_area_um2,11096.5
crieff_rbc,core_area_um2,17651.7
crieff_rbc,die_area_um2,108950
crieff_rbc,excepted_endpoints,3
crieff_rbc,exceptions,6
crieff_rbc,hold_slack_ns,0.019863
crieff_rbc,max_delays_ns,0.888
crieff_rbc,period_ns,0.888
crieff_rbc,power_mw,274.279
crieff_rbc,setup_slack_ns,0.029978
crieff_rbc,synth_cells,49318
crieff_rbc,timed_endpoints,89255
crieff_rbc,wire_length_um,1.03846e+06
rbc_bank,bench_consumer_update_stall_cycles,0
rbc_bank,bench_evict_regime_read_lines_per_kilocycle,163
rbc_bank,bench_evict_regime_write_lines_per_kilocycle,163
rbc_bank,bench_read_burst_stall_cycles,0
rbc_bank,bench_read_hit_latency_cycles,12
rbc_bank,bench_read_lines_per_kilocycle,1000
rbc_bank,bench_write_lines_per_kilocycle,1000
rbc_bank,cell_area_um2,5522.04
rbc_bank,core_area_um2,21302.8
rbc_bank,die_area_um2,21302.8
rbc_bank,excepted_endpoints,0
rbc_bank,exceptions,3
rbc_bank,hold_slack_ns,0.013779
rbc_bank,period_ns,0.888
rbc_bank,power_mw,60.4593
rbc_bank,setup_slack_ns,0.034885
rbc_bank,synth_cells,23608
rbc_bank,timed_endpoints,41961
rbc_bank,wire_length_um,390880
