# A strong buffer drives each output of the partition. At the top an output
# of an outer partition runs over the inner partition, where no cell can
# stand, and then up to about 170 um into the spine: some 330 um of M6 or M7,
# about 60 fF and 4 kOhm. The port buffers that global placement inserted are
# sized up here, moved beside their pins (global placement had left some
# 140 um away, behind an internal wire that the view then counted as the
# pin's load) and kept from later downsizing, so that the one view serves
# all four placements. Timing-driven placement may have turned a port buffer
# into an inverter; that one gets a strong inverter.
set strong_masters {BUF BUFx12f_ASAP7_75t_L INV INVx11_ASAP7_75t_L}
set db [ord::get_db]
set block [ord::get_db_block]
foreach {kind master} $strong_masters {
  if {[$db findMaster $master] eq "NULL"} {
    error "port_drivers: no master $master"
  }
}
set core [$block getCoreArea]
set margin [ord::microns_to_dbu 0.5]
set sized 0
set farthest 0
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    lappend missing [$bterm getName]
    continue
  }
  set kind [string range [[$driver getMaster] getName] 0 2]
  if {![dict exists $strong_masters $kind]} {
    lappend missing [$bterm getName]
    continue
  }
  replace_cell [$driver getName] [dict get $strong_masters $kind]
  set_dont_touch [get_cells [$driver getName]]
  # beside the pin, inside the core; detailed placement legalizes it
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$driver getMaster] getWidth]
  set height [[$driver getMaster] getHeight]
  set x [expr {min(max($pin_x - $width / 2, [$core xMin] + $margin), [$core xMax] - $width - $margin)}]
  set y [expr {min(max($pin_y - $height / 2, [$core yMin] + $margin), [$core yMax] - $height - $margin)}]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)}]
  set farthest [expr {max($farthest, $distance)}]
  incr sized
}
puts "port_drivers: $sized output drivers set to [dict values $strong_masters], each at most [format %.2f [ord::dbu_to_microns $farthest]] um from its pin"
if {[llength $missing] > 0} {
  error "port_drivers: [llength $missing] outputs without a buffer or inverter driving them, first [lindex $missing 0]"
}
