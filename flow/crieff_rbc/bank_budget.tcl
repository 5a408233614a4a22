proc clock_edge_times {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    return {}
  }
  set early [lsearch -all -inline -not [list $rise_early $fall_early] ---]
  set late [lsearch -all -inline -not [list $rise_late $fall_late] ---]
  if {![llength $early] || ![llength $late]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# the partition's mean clock arrival after its clk pin, at the pin's slew
proc partition_latency {table pin scene} {
  with_output_to_variable text {report_slews -scenes $scene -digits 3 $pin}
  if {![regexp {\^ (\S+):(\S+)} $text -> least greatest]} {
    error "no slew at $pin at $scene"
  }
  set slew [expr {($least + $greatest) / 2}]

  # slews past the table follow its last step
  set points [lsort -real -index 0 [dict get $table $scene]]
  foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
    if {$slew <= [lindex $high 0]} {
      break
    }
  }
  lassign $low low_slew low_mean
  lassign $high high_slew high_mean
  return [expr {$low_mean + ($slew - $low_slew) * ($high_mean - $low_mean) / ($high_slew - $low_slew)}]
}

proc output_hold_time {port} {
  foreach {pattern hold} $::env(TOP_BANK_OUTPUT_HOLD) {
    if {[string match $pattern $port]} {
      return $hold
    }
  }
  error "no hold budget for the partition output $port"
}

# A partition's view gives each output's earliest change from the partition's
# own layout, which is later than its budget promises, so a hold repair against
# the views leaves the spine's capture side short of the budget. For the repair,
# each output's early clock-to-output arc is assigned the delay at which the
# output changes as early as its budget allows. An assigned delay goes into no
# written SDC.
proc assign_bank_budgets {} {
  set table {}
  set file [open $::env(TOP_BANK_CLOCK)]
  while {[gets $file line] >= 0} {
    lassign $line scene slew mean
    dict lappend table $scene [list $slew $mean]
  }
  close $file
  foreach scene {slow fast} {
    if {![dict exists $table $scene] || [llength [dict get $table $scene]] < 2} {
      error "$::env(TOP_BANK_CLOCK) holds too few mean clock arrivals of the partition at $scene"
    }
  }
  set uncertainty $::env(TOP_BANK_HOLD_UNCERTAINTY)

  # earliest changes as the views give them and as the budgets allow them
  set changes {}
  foreach bank [get_cells -filter "ref_name == rbc_bank"] {
    set name [get_full_name $bank]
    set clock [get_pins $name/clk]
    foreach scene {slow fast} {
      set times [clock_edge_times $clock $scene]
      if {![llength $times]} {
        error "no clock arrives at $name/clk at $scene"
      }
      lassign $times early late
      set mean [expr {($early + $late) / 2 + [partition_latency $table $clock $scene]}]
      set moves {}
      foreach pin [get_pins $name/* -filter "direction == output"] {
        set view [lindex [clock_edge_times $pin $scene] 0]
        if {$view eq ""} {
          continue
        }
        set budget [expr {$mean + [output_hold_time [get_property $pin name]] + $uncertainty}]
        if {$view > $budget} {
          lappend changes [list $clock $pin $scene $early $budget]
          lappend moves [expr {$view - $budget}]
        }
      }
      if {[llength $moves]} {
        puts [format "budget: %s %s, mean clock arrival %.1f ps, %d outputs %.1f to %.1f ps earlier" $name $scene $mean \
          [llength $moves] [tcl::mathfunc::min {*}$moves] [tcl::mathfunc::max {*}$moves]]
      } else {
        puts [format "budget: %s %s, mean clock arrival %.1f ps, no output later than its budget" $name $scene $mean]
      }
    }
  }
  set ::bank_budget_first [lindex $changes 0]
  if {![llength $changes]} {
    return
  }

  # The early cell derate scales an assigned delay too, so its factor is read
  # back from the first output.
  lassign [lindex $changes 0] clock pin scene early budget
  set delay [expr {$budget - $early}]
  set_assigned_delay -cell -min -scene $scene -from $clock -to $pin $delay
  set scale [expr {([lindex [clock_edge_times $pin $scene] 0] - $early) / $delay}]
  foreach change $changes {
    lassign $change clock pin scene early budget
    set_assigned_delay -cell -min -scene $scene -from $clock -to $pin [expr {($budget - $early) / $scale}]
  }
  puts [format "budget: %d early clock-to-output arcs assigned (early derate %.3f)" [llength $changes] $scale]
}

# A repair that lost the assigned delays would have worked against the views,
# so the first output is checked before they are removed. It moves with its
# partition's clock pin, which the repair may have changed.
proc release_bank_budgets {} {
  if {[llength $::bank_budget_first]} {
    lassign $::bank_budget_first clock pin scene early budget
    set moved [expr {[lindex [clock_edge_times $clock $scene] 0] - $early}]
    set change [lindex [clock_edge_times $pin $scene] 0]
    if {abs($change - $budget - $moved) > 0.5} {
      error [format "the assigned delay of %s was lost (%.1f ps, budget %.1f ps)" [get_full_name $pin] $change [expr {$budget + $moved}]]
    }
  }
  sta::remove_delay_slew_annotations
  set ::bank_budget_first {}
}
