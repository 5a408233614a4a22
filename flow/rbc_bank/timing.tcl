foreach lib $::env(RBC_LIBS) {
  read_liberty $lib
}
read_db $::env(RBC_ODB)

# after the tree, port budgets count from its mean arrival
if {[info exists ::env(RBC_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(RBC_SDC)
if {[info exists ::env(RBC_TREE)]} {
  set_propagated_clock [all_clocks]
}
source $::env(RBC_PLATFORM)/setRC.tcl
estimate_parasitics -placement

set reports $::env(RBC_REPORTS)
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

set block [ord::get_db_block]
set cells 0
set area 0
set slvt 0
set barred 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match *xp*_ASAP7* [$master getName]]} {
    incr barred
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set summary [open $reports/summary.txt w]
puts $summary "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "cells $cells"
puts $summary "area [format %.1f [expr {$area / $units / $units}]]"
puts $summary "slvt [format %.1f [expr {100.0 * $slvt / $cells}]]%"
puts $summary "barred $barred"
close $summary
