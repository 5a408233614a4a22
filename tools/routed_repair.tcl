# Extraction times the clock tree faster than the estimates that the tree and
# its repairs were made on, and the wide clock nets to the outer partitions
# faster still. The routed tree is first evened out again against the
# partitions' insertion delay, then setup and hold are repaired, each in
# rounds of repair, routing and extraction.
set extraction [list -ext_model_file $::env(ROUTED_RCX_RULES)]
repair_clock_tree -max_skew $::env(ROUTED_CLOCK_SKEW) -extract_args $extraction
repair_routed_timing -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args $extraction
