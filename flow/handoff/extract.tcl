source [file join [file dirname [info script]] read_layout.tcl]

# The platform has one set of extraction rules, so one extraction serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
