# arguments in the environment: LAYOUT_ODB, LAYOUT_DEF
read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
