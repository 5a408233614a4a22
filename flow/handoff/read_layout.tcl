# a level's routed layout, from its database or from LEF and DEF
if {[info exists ::env(HANDOFF_ODB)]} {
  read_db $::env(HANDOFF_ODB)
} else {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  read_def $::env(HANDOFF_DEF)
}
