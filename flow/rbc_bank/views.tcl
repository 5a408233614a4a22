foreach lib $::env(RBC_LIBS) {
  read_liberty $lib
}
read_db $::env(RBC_ODB)
read_sdc $::env(RBC_SDC)
source $::env(RBC_PLATFORM)/setRC.tcl
estimate_parasitics -placement

set corner $::env(RBC_CORNER)
write_timing_model -library_name rbc_bank_$corner -cell_name rbc_bank $::env(RBC_VIEWS)/rbc_bank_$corner.lib

# the partition owns M1 to M5 whole; the top routes over it on M6 and M7
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RBC_VIEWS)/rbc_bank.lef
}
