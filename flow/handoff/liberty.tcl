foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
source [file join [file dirname [info script]] read_layout.tcl]

# the arcs carry the routed tree's insertion delay
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
source $::env(HANDOFF_PLATFORM)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

set corner $::env(HANDOFF_CORNER)
write_timing_model -library_name crieff_rbc_$corner -cell_name crieff_rbc $::env(HANDOFF_LIB)

# clock arrival at the spine's registers and at the partitions' clk pins, latest edge
proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 1 $pin}
  if {[regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    return $late
  }
  return ""
}

set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property [$pin instance] is_macro]} {
    continue
  }
  set late [late_arrival $pin]
  if {$late ne ""} {
    lappend arrivals $late
  }
}
set arrivals [lsort -real $arrivals]
set clocks [open $::env(HANDOFF_CLOCK_REPORT) w]
puts $clocks "sinks count min_ps mean_ps max_ps"
puts $clocks [format "registers %d %.1f %.1f %.1f" [llength $arrivals] [lindex $arrivals 0] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set late [late_arrival [get_pins $bank/clk]]
  puts $clocks [format "%s/clk 1 %.1f %.1f %.1f" $bank $late $late $late]
}
close $clocks
