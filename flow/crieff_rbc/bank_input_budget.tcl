proc input_setup_budget {port} {
  foreach {pattern budget} $::env(TOP_BANK_INPUT_SETUP) {
    if {[string match $pattern $port]} {
      return $budget
    }
  }
  return ""
}

# A partition's view checks each input against the partition's own layout,
# which leaves the spine more time than the input's budget does, so the
# spine's setup repair can spend the difference. For the ECO's repair, each
# input's setup check at the slow scene is assigned the value at which the
# input's required time is its budget after the partition's mean clock
# arrival. The check's offset from the required time (uncertainty, derate) is
# read back once per pin and taken out in a second assignment.
proc assign_bank_input_budgets {} {
  set table {}
  set file [open $::env(TOP_BANK_CLOCK)]
  while {[gets $file line] >= 0} {
    lassign $line scene slew mean
    dict lappend table $scene [list $slew $mean]
  }
  close $file
  set scene slow

  # required times as the budgets give them
  set targets {}
  foreach bank [get_cells -filter "ref_name == rbc_bank"] {
    set name [get_full_name $bank]
    set clock [get_pins $name/clk]
    set times [clock_edge_times $clock $scene]
    if {![llength $times]} {
      error "no clock arrives at $name/clk at $scene"
    }
    lassign $times early late
    set mean [expr {($early + $late) / 2 + [partition_latency $table $clock $scene]}]
    foreach pin [get_pins $name/* -filter "direction == input"] {
      set port [get_property $pin name]
      if {$port eq "clk"} {
        continue
      }
      set budget [input_setup_budget $port]
      if {$budget eq ""} {
        continue
      }
      lappend targets [list $clock $pin [expr {$mean + $budget}]]
    }
  }

  # a check of 0 gives each pin's offset, the second assignment the budget;
  # inputs without a setup check in the view (scan and test pins) are left out
  set checked {}
  foreach target $targets {
    lassign $target clock pin required
    if {![catch {set_assigned_check -setup -scene $scene -from $clock -to $pin 0}]} {
      lappend checked $target
    }
  }
  set assigned {}
  foreach target $checked {
    lassign $target clock pin required
    set offset [get_property $pin required_max]
    if {$offset eq "" || ![string is double -strict $offset] || abs($offset) > 1e6} {
      continue
    }
    lappend assigned [list $clock $pin $required [expr {$offset - $required}]]
  }
  foreach entry $assigned {
    lassign $entry clock pin required check
    set_assigned_check -setup -scene $scene -from $clock -to $pin $check
  }

  # read back, and count the inputs later than their budgets
  set late 0
  set worst 0.0
  foreach entry $assigned {
    lassign $entry clock pin required check
    set now [get_property $pin required_max]
    if {abs($now - $required) > 0.5} {
      error [format "the assigned setup check of %s gives %.1f ps, its budget %.1f ps" [get_full_name $pin] $now $required]
    }
    set arrival [get_property $pin arrival_max]
    if {$arrival ne "" && [string is double -strict $arrival] && abs($arrival) < 1e6 && $arrival > $required} {
      incr late
      set worst [expr {max($worst, $arrival - $required)}]
    }
  }
  puts [format "budget: %d of %d partition inputs checked against their setup budgets at %s, %d later than the budget by up to %.1f ps" \
    [llength $assigned] [llength $targets] $scene $late $worst]
}
