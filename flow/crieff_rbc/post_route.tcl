source $::env(TOP_ROOT)/flow/crieff_rbc/clock_balance.tcl

# hold against the partitions' output budgets
source $::env(TOP_ROOT)/flow/crieff_rbc/bank_budget.tcl
assign_bank_budgets
source $::env(PNR_ROUTED_REPAIR_TCL)
release_bank_budgets
