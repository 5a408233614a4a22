set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set parasitics $::env(FLAT_PARASITICS)
set clocks $::env(FLAT_CLOCKS)
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set problems {}
file mkdir $reports

foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_BANK_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_BANK_SPEF)] {
  if {![file isfile $file]} {
    lappend problems "$file is missing"
  }
}
if {[llength $problems]} {
  puts "FAIL flat $mode $corner: [join $problems {; }]"
  exit 1
}

# Sign-off times extracted parasitics and a built clock tree. Anything else is an estimate, and
# fails in sign-off use.
if {$::env(FLAT_SIGNOFF)} {
  if {$parasitics ne "extracted"} {
    lappend problems "parasitics are $parasitics, not extracted"
  }
  if {$clocks ne "propagated"} {
    lappend problems "clocks are $clocks, not propagated"
  }
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)

# the partition's budgets as written, from its own constraints of this mode
link_design rbc_bank
read_sdc $::env(FLAT_BANK_SDC)
write_sdc -digits 1 $reports/rbc_bank_budgets.sdc
set budget_text [read [open $reports/rbc_bank_budgets.sdc]]
array set budget {}
foreach {line kind value minmax ports} [regexp -all -inline -line \
    {^set_(input|output)_delay ([-\d.]+) .*-(min|max) .*\[get_ports \{([^\}]+)\}\]} $budget_text] {
  foreach port $ports {
    set budget($kind,$minmax,$port) $value
  }
}
regexp -line {^set_clock_uncertainty -setup ([-\d.]+)} $budget_text -> setup_uncertainty
regexp -line {^set_clock_uncertainty -hold ([-\d.]+)} $budget_text -> hold_uncertainty

# the flat design
link_design crieff_rbc
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
# The top's own ports are judged by the top's own sign-off run, whose port budgets count from the mean
# clock arrival of the top's registers alone. Flat, the SDC's mean would take in the partitions' registers
# too and move every top-level port budget, so the flat figures cover the paths between registers and
# SRAMs, across the partitions' pins, and leave the top's ports out.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}
report_parasitic_annotation -report_unannotated > $reports/annotation.txt

# drivers without parasitics count only where their net has a load
set unannotated 0
set annotation [open $reports/annotation.txt]
while {[gets $annotation line] >= 0} {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    incr unannotated
  }
}
close $annotation
if {$::env(FLAT_SIGNOFF) && $unannotated} {
  lappend problems "$unannotated loaded drivers lack parasitics"
}
set period [get_property [get_clocks clk] period]

# setup and hold over the flat design
report_checks -path_delay max -group_path_count 40 -fields {slew cap fanout} -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 40 -fields {slew cap fanout} -digits 1 > $reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Port paths of every partition against its budgets. The flat external delay counts from the mean
# clock arrival at that partition's registers, as the budgets do. That mean is taken from the capture
# clock delay of paths into the registers, early and late alike, because the arrival property of a
# clock pin gave values that had nothing to do with the clock.
proc time_of {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || [string is double -strict $value] == 0 || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set table [open $reports/port_budgets.txt w]
puts $table [format "%-40s %-6s %-3s %9s %9s %9s" pin dir end flat_ps budget_ps over_ps]
set disagreements 0
set unconstrained 0
foreach bank $banks {
  set arrivals {}
  foreach pin [get_pins -quiet $bank/*/D] {
    foreach minmax {max min} {
      set ends [find_timing_paths -to $pin -path_delay $minmax]
      if {[llength $ends]} {
        lappend arrivals [expr {[[lindex $ends 0] target_clk_delay] * 1e12}]
      }
    }
  }
  if {![llength $arrivals]} {
    lappend problems "no clock arrival at the registers of $bank"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set count 0
  foreach pin [get_pins $bank/*] {
    set port [get_property $pin name]
    if {$port eq "clk"} {
      continue
    }
    set kind [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
    foreach minmax {max min} {
      if {![info exists budget($kind,$minmax,$port)]} {
        continue
      }
      set limit $budget($kind,$minmax,$port)
      if {$kind eq "input"} {
        set arrival [time_of $pin arrival_$minmax]
        if {$arrival eq ""} {
          incr unconstrained
          continue
        }
        set flat [expr {$arrival - $mean}]
      } else {
        set required [time_of $pin required_$minmax]
        if {$required eq ""} {
          incr unconstrained
          continue
        }
        if {$minmax eq "max"} {
          set flat [expr {$period + $mean - $setup_uncertainty - $required}]
        } else {
          set flat [expr {$mean + $hold_uncertainty - $required}]
        }
      }

      # a late side may not use more than its budget, an early side may not come in below it
      set over [expr {$minmax eq "max" ? $flat - $limit : $limit - $flat}]
      if {$over > 0.05} {
        incr count
        puts $table [format "%-40s %-6s %-3s %9.1f %9.1f %9.1f" [get_full_name $pin] $kind $minmax $flat $limit $over]
      }
    }
  }
  puts "$bank: mean clock arrival [format %.1f $mean] ps, $count port paths outside the budgets"
  incr disagreements $count
}
close $table

set summary [open $reports/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "parasitics $parasitics"
puts $summary "clocks $clocks"
puts $summary "setup_wns [format %.1f $setup_slack]"
puts $summary "setup_tns [format %.1f $setup_total]"
puts $summary "hold_wns [format %.1f $hold_slack]"
puts $summary "loaded_drivers_without_parasitics $unannotated"
puts $summary "port_disagreements $disagreements"
puts $summary "port_paths_unconstrained $unconstrained"
close $summary

set figures [format "setup %.1f ps, TNS %.1f ps, hold %.1f ps, %d port paths outside the budgets (%s parasitics, %s clocks)" \
  $setup_slack $setup_total $hold_slack $disagreements $parasitics $clocks]
if {$setup_slack < 0 || $hold_slack < 0 || $disagreements || [llength $problems]} {
  puts "FAIL flat $mode $corner: [join [concat [list $figures] $problems] {; }]"
  exit 1
}
puts "PASS flat $mode $corner: $figures"
