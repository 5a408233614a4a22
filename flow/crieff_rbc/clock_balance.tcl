# The tree is balanced on placement estimates, which price the outer
# partitions' wide clock nets as plain wires, about 50 ps too slow at the slow
# corner, and global routes misjudge them by up to 70 ps either way. Once
# routed and extracted, the outer partitions' clk pins are brought to the
# inner pins' arrival with buffers ahead of their drivers, each kept only
# while it takes the pin nearer to the target.
proc clock_pin_arrival {bank} {
  with_output_to_variable text {report_arrival -scene slow -digits 1 [get_pins $bank/clk]}
  regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> late
  return $late
}

proc extract_clock {} {
  extract_parasitics -ext_model_file $::env(TOP_RCX_RULES)
  write_spef $::env(TOP_CLOCK_SPEF)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(TOP_CLOCK_SPEF)
  }
}

proc delay_clock_pin {bank} {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $bank/clk]] -filter "direction == output"]]
  set input [get_pins -of_objects $driver -filter "direction == input"]
  set place [[[ord::get_db_block] findInst [get_full_name $driver]] getLocation]
  global_route -start_incremental
  set delay [insert_buffer -buffer_cell $::env(TOP_CLOCK_DELAY_CELL) -load_pins $input \
    -location [lmap value $place {ord::dbu_to_microns $value}] -buffer_name ${bank}_clock_delay -net_name ${bank}_clock_delay]
  set_dont_touch $delay
  detailed_placement
  global_route -end_incremental
  detailed_route -verbose 0
}

define_process_corner -ext_model_index 0 X
set_propagated_clock [all_clocks]
extract_clock

set inner {}
foreach bank $::env(TOP_INNER_BANKS) {
  lappend inner [clock_pin_arrival $bank]
}
set target [expr {[tcl::mathop::+ {*}$inner] / [llength $inner]}]
puts "clock: inner partitions' clk pins at [format %.1f $target] ps"

foreach bank $::env(TOP_OUTER_BANKS) {
  set arrival [clock_pin_arrival $bank]
  puts "clock: $bank/clk at [format %.1f $arrival] ps"
  set step 20.0
  set added 0
  while {$target - $arrival > $step / 2 && $added < 8} {
    delay_clock_pin $bank
    extract_clock
    set later [clock_pin_arrival $bank]
    set step [expr {max(5.0, $later - $arrival)}]
    set arrival $later
    incr added
  }
  puts "clock: $bank/clk at [format %.1f $arrival] ps after $added delay buffers"
}
