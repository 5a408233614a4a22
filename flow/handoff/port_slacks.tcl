proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# worst slack of the port paths, the clock port aside
set report [open $::env(HANDOFF_SLACK_REPORT) w]
puts $report "ports check slack_ps"
foreach {ports direction} [list inputs -from outputs -to] {
  set pins [expr {$ports eq "inputs" ? [all_inputs -no_clocks] : [all_outputs]}]
  foreach {check delay} {setup max hold min} {
    set slack [worst_slack $direction $pins -path_delay $delay]
    puts $report [format "%s %s %s" $ports $check [expr {$slack eq "" ? "none" : [format %.4f $slack]}]]
  }
}
close $report
