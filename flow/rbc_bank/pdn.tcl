# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails on M1 and M2, straps on M5, which are also the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the SRAMs' M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} \
  -cells {fakeram_256x128 fakeram_256x64 fakeram7_64x28}
add_pdn_connect -grid sram -layers {M4 M5}
