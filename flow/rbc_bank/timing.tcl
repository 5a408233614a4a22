define_corners slow fast
foreach lib $::env(RBC_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(RBC_FAST_LIBS) {
  read_liberty -corner fast $lib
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

# routed wires are extracted, placed ones estimated
if {[info exists ::env(RBC_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RBC_PLATFORM)/rcx_patterns.rules
  write_spef $::env(RBC_SPEF)
  read_spef $::env(RBC_SPEF)
} else {
  estimate_parasitics -placement
}

set reports $::env(RBC_REPORTS)
report_checks -path_delay max -corner slow -group_path_count 30 -fields {slew cap fanout} -digits 1 > $reports/setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/hold_fast.txt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 1 > $reports/hold_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

set block [ord::get_db_block]
set cells 0
set area 0
set fixed_area 0
set slvt 0
set barred 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    set fixed_area [expr {$fixed_area + $size}]
    continue
  }
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match *xp*_ASAP7* [$master getName]]} {
    incr barred
  }
  set area [expr {$area + $size}]
}
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

proc worst {corner path} {
  return [format %.1f [worst_slack -corner $corner -$path]]
}

set summary [open $reports/summary.txt w]
puts $summary "wns [worst slow max]"
puts $summary "tns [format %.1f [total_negative_slack -corner slow -max]]"
puts $summary "hold_slow [worst slow min]"
puts $summary "hold_fast [worst fast min]"
puts $summary "cells $cells"
puts $summary "area [format %.1f [expr {$area / $units / $units}]]"
puts $summary "utilization [format %.1f [expr {100.0 * ($area + $fixed_area) / $core_area}]]%"
puts $summary "slvt [format %.1f [expr {100.0 * $slvt / $cells}]]%"
puts $summary "barred $barred"
close $summary
