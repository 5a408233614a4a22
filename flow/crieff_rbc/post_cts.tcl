# The outer partitions' clock nets run over the inner partitions on M6 and M7.
# They get five times the least width, because the kit allows no even multiple
# of it on M6 and M7 (M6.W.3, M7.W.3), and twice the spacing.
create_ndr -name clock_wide -width {M6:M7 0.160} -spacing *2
source $::env(PNR_NET_LAYERS_TCL)
foreach bank $::env(TOP_OUTER_BANKS) {
  set net [get_nets -of_objects [get_pins $bank/clk]]
  if {[llength [get_pins -of_objects $net]] != 2} {
    error "the clock net of $bank/clk drives other pins too"
  }
  assign_ndr -ndr clock_wide -net [get_full_name $net]
  keep_net_layers $net M6-M7
}

source $::env(TOP_ROOT)/flow/crieff_rbc/scan_order.tcl

# Port budgets count from the tree's mean arrival once it exists, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# hold against the partitions' output budgets
source $::env(TOP_ROOT)/flow/crieff_rbc/bank_budget.tcl
assign_bank_budgets
repair_timing_helper
release_bank_budgets
detailed_placement
check_placement
estimate_parasitics -placement
