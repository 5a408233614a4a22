# crieff_rbc: top level of Crieff-RBC, the spine and four rbc_bank partitions
kind = "block"
kit = "asap7"
cells = 98000                  # ceiling: twice the top's own estimate of 49,000 cells, corrected at the first synthesis

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail; a partition has 1.0

[routing]
top_layer = "M7"               # top-level signals up to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889             # 1.125 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# port budgets, functional mode: external delay from the mean clock arrival at the registers
[[timing.port]]
name = ["*_ready", "writeback_credit"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ingress_*"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["config_response_*"]
modes = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["read_request_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["read_response_*"]
modes = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["consumer_update_*"]
modes = ["func"]
input_ns = [0.0, 0.440]

[[timing.port]]
name = ["writeback_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# scan shift: every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drive and load of every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained workload: one line written and one line read every cycle while releases keep pace
[[goal]]
figure = "bench_write_lines_per_kilocycle"
min = 1000

[[goal]]
figure = "bench_read_lines_per_kilocycle"
min = 1000

[[goal]]
figure = "bench_consumer_update_stall_cycles"
max = 0

# read-hit latency, north request port to north response port, worst of the four banks
[[goal]]
figure = "bench_read_hit_latency_cycles"
max = 13

# outline at RTL freeze: 54% utilization of the frozen netlists, about 5:1
[[goal]]
figure = "die_area_um2"
max = 109300

[[goal]]
figure = "aspect_ratio"
value = "die_width_um / die_height_um"
min = 4.5
max = 5.5
