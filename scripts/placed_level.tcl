foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

# estimated wires of the placement, until the routed level is extracted
source $::env(CHECK_PLATFORM)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
