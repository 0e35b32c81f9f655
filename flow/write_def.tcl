# Database to DEF

read_db $::env(ILKRX_ODB)
write_def $::env(ILKRX_DEF)
