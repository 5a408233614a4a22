foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_ODB)
read_sdc $::env(TOP_SDC)
source $::env(TOP_PLATFORM)/setRC.tcl
estimate_parasitics -placement

set reports $::env(TOP_REPORTS)
report_checks -path_delay max -group_path_count 40 -fields {slew cap fanout} -digits 1 > $reports/setup.txt
report_checks -path_delay max -group_path_count 400 -format end -digits 1 > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# link paths to and from the partitions
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  report_checks -path_delay max -through [get_pins $bank/*] -group_path_count 3 -digits 1 > $reports/link_$bank.txt
}

set block [ord::get_db_block]
set cells 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set summary [open $reports/summary.txt w]
puts $summary "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "slew_violations [sta::max_slew_violation_count]"
puts $summary "cap_violations [sta::max_capacitance_violation_count]"
puts $summary "cells $cells"
puts $summary "area [format %.1f [expr {$area / $units / $units}]]"
close $summary

# link wire lengths by partition, as half-perimeters of the placed
# point-to-point nets; nets to several partitions, such as scan_enable, are left out
set links [open $reports/links.txt w]
puts $links "partition nets mean_um max_um"
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set lengths {}
  foreach iterm [[$block findInst $bank] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      continue
    }
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found x y
      if {!$found} {
        set box [[$other getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
    lappend lengths $length
  }
  set mean [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]
  puts $links [format "%s %d %.1f %.1f" $bank [llength $lengths] $mean [tcl::mathfunc::max {*}$lengths]]
}
close $links
