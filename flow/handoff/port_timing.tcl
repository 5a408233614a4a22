foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
source [file join [file dirname [info script]] read_layout.tcl]

# The model's arcs count from an ideal edge at the clk port, with no uncertainty, and from a delay of 0
# at the other ports, so the routed design is timed that way here.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
source $::env(HANDOFF_PLATFORM)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

# transitions at the clk port and at the other inputs, in ps; a clock transition of "same" follows
# the inputs'
set clock_slew [expr {[info exists ::env(HANDOFF_CLOCK_SLEW)] ? $::env(HANDOFF_CLOCK_SLEW) : 0}]
set port_slews [expr {[info exists ::env(HANDOFF_PORT_SLEWS)] ? $::env(HANDOFF_PORT_SLEWS) : 0}]
if {$clock_slew ne "same"} {
  set_input_transition $clock_slew [get_ports clk]
}

if {$::env(HANDOFF_CHECK_PORTS) eq "all"} {
  set names [lsort [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_property $port name}]]
} else {
  set names $::env(HANDOFF_CHECK_PORTS)
}

set period [expr {[get_property [get_clocks clk] period]}]
proc worst_path {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [lindex $ends 0]
}

# setup and hold of inputs as the period less the slack and as the hold slack's negative, outputs as the
# latest and earliest arrival at the port; one report a port transition
foreach slew $port_slews {
  set_input_transition $slew [all_inputs -no_clocks]
  if {$clock_slew eq "same"} {
    set_input_transition $slew [get_ports clk]
  }
  set file [string map [list %s $slew] $::env(HANDOFF_PORT_REPORT)]
  set report [open $file w]
  puts $report "port kind value_ps"
  foreach name $names {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set setup [worst_path -from $port -path_delay max]
      set hold [worst_path -from $port -path_delay min]
      puts $report [format "%s setup %s" $name [expr {$setup eq "" ? "none" : [format %.2f [expr {$period - [$setup slack] * 1e12}]]}]]
      puts $report [format "%s hold %s" $name [expr {$hold eq "" ? "none" : [format %.2f [expr {-[$hold slack] * 1e12}]]}]]
    } else {
      set late [worst_path -to $port -path_delay max]
      set early [worst_path -to $port -path_delay min]
      puts $report [format "%s late %s" $name [expr {$late eq "" ? "none" : [format %.2f [expr {[$late data_arrival_time] * 1e12}]]}]]
      puts $report [format "%s early %s" $name [expr {$early eq "" ? "none" : [format %.2f [expr {[$early data_arrival_time] * 1e12}]]}]]
    }
  }
  close $report
}
