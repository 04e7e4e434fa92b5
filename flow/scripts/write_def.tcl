read_db $::env(VFB_ODB)
write_def $::env(VFB_DEF)
