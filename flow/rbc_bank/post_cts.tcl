source $::env(RBC_ROOT)/flow/rbc_bank/scan_order.tcl

# Port budgets count from the tree's mean arrival once it exists, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(RBC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
