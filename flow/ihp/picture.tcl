# DEF of the checked database, for its picture
read_db $::env(MEMC_CHECK_ODB)
write_def $::env(MEMC_PICTURE_DEF)
