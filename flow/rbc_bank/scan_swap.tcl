# Every plain flop becomes the scan flop of the same size and threshold. The kit's scan flop has only QN,
# like the plain one that synthesis uses, so the stored value keeps its polarity.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_enable]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_enable]
  [$block findBTerm scan_enable] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_([LRS]+)$} $master -> size vt]} {
    continue
  }
  set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set pins {}
  foreach pin {D CLK QN} {
    lappend pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(DFF|DHL|DLL)}]]
puts "scan: $swapped flops swapped, $left plain sequential cells left"
if {$left} {
  error "scan: plain sequential cells remain"
}
