# the fast corner only where the stage has a clock tree to hold against
set corners {slow}
if {[info exists ::env(TOP_FAST_LIBS)]} {
  set corners {slow fast}
  define_corners slow fast
  foreach lib $::env(TOP_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(TOP_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(TOP_ODB)

# after the tree, port budgets count from its mean arrival
set tree [info exists ::env(TOP_TREE)]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(TOP_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}
source $::env(TOP_PLATFORM)/setRC.tcl
set parasitics placement
if {[info exists ::env(TOP_PARASITICS)]} {
  set parasitics $::env(TOP_PARASITICS)
}
switch $parasitics {
  placement { estimate_parasitics -placement }
  global { estimate_parasitics -global_routing }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(TOP_PLATFORM)/rcx_patterns.rules
    write_spef $::env(TOP_REPORTS)/crieff_rbc.spef
    foreach corner $corners {
      read_spef -corner $corner $::env(TOP_REPORTS)/crieff_rbc.spef
    }
  }
}

set reports $::env(TOP_REPORTS)
report_checks -path_delay max -group_path_count 40 -fields {slew cap fanout} -digits 1 > $reports/setup.txt
report_checks -path_delay max -group_path_count 400 -format end -digits 1 > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold.txt
report_checks -path_delay min -group_path_count 400 -format end -digits 1 > $reports/hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# link paths to and from the partitions
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  report_checks -path_delay max -through [get_pins $bank/*] -group_path_count 3 -digits 1 > $reports/link_$bank.txt
  if {$tree} {
    report_checks -path_delay min -through [get_pins $bank/*] -group_path_count 3 -digits 1 > $reports/link_hold_$bank.txt
  }
}

set block [ord::get_db_block]
set cells 0
set area 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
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
puts $summary "slvt [format %.1f [expr {100.0 * $slvt / $cells}]]%"
close $summary

# hold with the partitions' outputs at their budgets
if {$tree} {
  source $::env(TOP_ROOT)/flow/crieff_rbc/bank_budget.tcl
  assign_bank_budgets
  set outputs [get_pins -of_objects [get_cells -filter "ref_name == rbc_bank"] -filter "direction == output"]
  report_checks -path_delay min -through $outputs -group_path_count 20 -digits 1 > $reports/hold_budget.txt
  set summary [open $reports/summary.txt a]
  puts $summary "hold_budget [format %.1f [get_property [find_timing_paths -path_delay min -through $outputs] slack]]"
  close $summary
  release_bank_budgets
}

# clock arrival at the spine's registers and at the partitions' clk pins,
# without the partitions' own insertion delay
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
  if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

if {$tree} {
  set clocks [open $reports/clock.txt w]
  puts $clocks "corner sinks count min_ps mean_ps max_ps"
  foreach corner $corners {
    set late {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
      if {[get_property [$pin instance] is_macro]} {
        continue
      }
      set times [clock_arrival $pin $corner]
      if {[llength $times]} {
        lappend late [lindex $times 1]
      }
    }
    set late [lsort -real $late]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    puts $clocks [format "%s registers %d %.1f %.1f %.1f" $corner [llength $late] [lindex $late 0] $mean [lindex $late end]]
    foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
      lassign [clock_arrival [get_pins $bank/clk] $corner] early late
      puts $clocks [format "%s %s/clk 1 %.1f - %.1f" $corner $bank $early $late]
    }
  }
  close $clocks
  report_clock_latency -include_internal_latency > $reports/clock_latency.txt
  report_clock_skew > $reports/clock_skew.txt
}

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
