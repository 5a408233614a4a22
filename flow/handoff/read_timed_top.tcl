foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
source [file join [file dirname [info script]] read_layout.tcl]

# The extraction is read ahead of the constraints, as sign-off reads it, so
# that at_mean_arrival in the committed SDC ranks the registers on the routed
# clock tree with its extracted wires.
source $::env(HANDOFF_PLATFORM)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
