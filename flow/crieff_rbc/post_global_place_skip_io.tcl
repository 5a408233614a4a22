source $::env(TOP_ROOT)/flow/rbc_bank/scan_stitch.tcl

# The top's chains continue the partitions' chains, so each starts at
# u_bank3's scan output in place of the scan_in port.
set block [ord::get_db_block]
set last_bank [$block findInst u_bank3]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set bank_out [$last_bank findITerm "scan_out\[$chain\]"]
  set bank_net [$bank_out getNet]
  if {$bank_net eq "NULL"} {
    set bank_net [odb::dbNet_create $block "u_bank3_scan_out_$chain"]
    $bank_out connect $bank_net
  }
  foreach iterm [$port_net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect $bank_net
    }
  }
}
