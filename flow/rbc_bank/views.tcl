foreach lib $::env(RBC_LIBS) {
  read_liberty $lib
}
read_db $::env(RBC_ODB)

# the arcs carry the routed tree's insertion delay
set ::clock_tree_built 1
read_sdc $::env(RBC_SDC)
set_propagated_clock [all_clocks]
source $::env(RBC_PLATFORM)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RBC_PLATFORM)/rcx_patterns.rules
write_spef $::env(RBC_VIEWS)/rbc_bank.spef
read_spef $::env(RBC_VIEWS)/rbc_bank.spef

set corner $::env(RBC_CORNER)
write_timing_model -library_name rbc_bank_$corner -cell_name rbc_bank $::env(RBC_VIEWS)/rbc_bank_$corner.lib

# the partition owns M1 to M5 whole; the top routes over it on M6 and M7
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RBC_VIEWS)/rbc_bank.lef
}
