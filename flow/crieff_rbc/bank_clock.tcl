define_corners slow fast
foreach lib $::env(TOP_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(TOP_BANK_ODB)
set ::clock_tree_built 1
read_sdc $::env(TOP_BANK_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_BANK_SPEF)
}

# Registers' mean arrival after an edge at clk, for a range of slews there,
# since the top's clock reaches the outer partitions' pins slower than the
# inner ones'.
set file [open $::env(TOP_BANK_CLOCK) w]
foreach slew {0 10 20 40 80} {
  set_input_transition $slew [get_ports clk]
  foreach corner {slow fast} {
    puts $file [format "%s %d %.3f" $corner $slew [mean_clock_arrival clk $corner]]
  }
}
close $file
