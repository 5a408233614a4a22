# The tree is balanced on placement estimates, which price the outer
# partitions' wide clock nets as plain wires, about 50 ps too slow at the slow
# corner. Global routes price them nearly as extraction does. On these, the
# outer partitions' clk pins are brought to the inner pins' arrival with
# buffers ahead of their drivers.
proc clock_pin_arrival {bank} {
  with_output_to_variable text {report_arrival -scene slow -digits 1 [get_pins $bank/clk]}
  regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> late
  return $late
}

proc clock_routes {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) 0.25
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_propagated_clock [all_clocks]
clock_routes

set inner {}
foreach bank $::env(TOP_INNER_BANKS) {
  lappend inner [clock_pin_arrival $bank]
}
set target [expr {[tcl::mathop::+ {*}$inner] / [llength $inner]}]
puts "clock: inner partitions' clk pins at [format %.1f $target] ps"

# Each buffer is kept if it takes the pin nearer to the target. The first
# step is a guess, later ones are measured.
foreach bank $::env(TOP_OUTER_BANKS) {
  set arrival [clock_pin_arrival $bank]
  set step 20.0
  set added 0
  while {$target - $arrival > $step / 2 && $added < 8} {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $bank/clk]] -filter "direction == output"]]
    set input [get_pins -of_objects $driver -filter "direction == input"]
    set place [[[ord::get_db_block] findInst [get_full_name $driver]] getLocation]
    set location [lmap value $place {ord::dbu_to_microns $value}]
    global_route -start_incremental
    set delay [insert_buffer -buffer_cell $::env(TOP_CLOCK_DELAY_CELL) -load_pins $input -location $location \
      -buffer_name ${bank}_clock_delay -net_name ${bank}_clock_delay]
    set_dont_touch $delay
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set later [clock_pin_arrival $bank]
    set step [expr {max(5.0, $later - $arrival)}]
    set arrival $later
    incr added
  }
  puts "clock: $bank/clk at [format %.1f $arrival] ps after $added delay buffers"
}
