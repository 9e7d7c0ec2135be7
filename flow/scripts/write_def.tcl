read_db $::env(AFU_PLACED_DB)
write_def $::env(AFU_DEF)
