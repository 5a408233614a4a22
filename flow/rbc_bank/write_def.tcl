read_db $::env(RBC_ODB)

# DEF has no blockage that is both soft and partial, and the bands' density caps only steer global
# placement, so they are left out of the DEF
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
write_def $::env(RBC_DEF)
