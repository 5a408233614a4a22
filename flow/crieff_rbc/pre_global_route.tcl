# The stage repairs on estimates from the global routes, which exist only
# later. The assigned delays depend only on the spread between early and late
# clock arrival at the partitions' clk pins and on the slew there, which
# placement estimates give about as well.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TOP_ROOT)/flow/crieff_rbc/bank_budget.tcl
assign_bank_budgets
