# Setup repair from placement parasitics, ahead of the clock tree. The stage
# does not read the platform's bars, so they are set again first.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement
estimate_parasitics -placement
