set_thread_count $::env(SYNTH_THREADS)

# slow-corner cells first, since the first library sets the units, then the partition's view
read_liberty {*}$::env(SYNTH_CELL_LIBS)
read_liberty $::env(TOP_BANK_SLOW_LIB)
set_dont_use $::env(SYNTH_DONT_USE)

# wires by the kit's layers, with the partitions placed in the floorplan's die
read_lef -tech $::env(TOP_TECH_LEF)
read_lef -library {*}$::env(TOP_CELL_LEFS)

# registers keep their names and values, so scan and the sign-off proofs can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# rbc_bank is a cell of its view, so its RTL is not read
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

set reports $::env(SYNTH_REPORTS)
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/checks.txt
write_netlist $::env(SYNTH_NETLIST)
