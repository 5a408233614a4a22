source $::env(TOP_ROOT)/flow/crieff_rbc/clock_balance.tcl

source $::env(PNR_ROUTED_REPAIR_TCL)
