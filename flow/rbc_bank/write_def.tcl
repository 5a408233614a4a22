read_db $::env(RBC_ODB)
write_def $::env(RBC_DEF)
