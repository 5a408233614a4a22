# rbc_bank: one bank of Crieff-RBC with its nine SRAMs, a hardened partition placed four times
kind = "block"
kit = "asap7"
cells = 50000                  # ceiling: twice the 25,000-cell estimate of a partition

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% static drop per rail; the top has 2.0

[routing]
top_layer = "M5"               # partitions route M1 to M5
top_supply_layer = "M5"        # M6 and M7 above a partition belong to the top's signals

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.0, fakeram7_64x28 = 0.7 }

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

# outline at RTL freeze: 54% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 21400
