source $::env(TOP_FLOORPLAN)/floorplan.tcl

source $::env(TOP_ROOT)/flow/rbc_bank/scan_swap.tcl

# The two flops of the reset synchronizer stay out of scan, so the swap is
# undone for them.
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match $::env(TOP_SCAN_EXCLUDE) $name]} {
    continue
  }
  if {![regexp {^SDFH(x[123])_ASAP7_75t_([LRS]+)$} $master -> size vt]} {
    continue
  }
  set pins {}
  foreach pin {D CLK QN} {
    lappend pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set plain [odb::dbInst_create $block [$db findMaster DFFHQN${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $pins {
    [$plain findITerm $pin] connect $net
  }
  puts "scan: $name left out of scan"
}

# The synchronizer's flops are new objects now, so the constraints are read
# again to bind the rst_n exceptions to them.
read_sdc $::env(TOP_SDC)
