# The partition's LEF is left out, so that linking takes the partition from its netlist and flattens it.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_HIER_NETLIST)
link_design crieff_rbc
write_verilog $::env(HANDOFF_FLAT_NETLIST)
