foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_def $::env(TOP_DEF)
read_sdc $::env(TOP_SDC)

# sheet and cut resistances in ohms, as the kit's extraction gives them; the
# platform leaves M8 and M9 without any
set tech [ord::get_db_tech]
foreach {layer ohms} {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

# each partition draws the power of its own sign-off run, the spine's cells
# their power at a uniform activity
set_power_activity -global -activity $::env(TOP_ACTIVITY)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "rbc_bank"} {
    psm::set_inst_power $inst [sta::cmd_scene] $::env(TOP_BANK_WATTS)
  }
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(TOP_SOURCES)/$net.vsrc \
    -voltage_file $::env(TOP_REPORTS)/$net.voltage.csv
}
