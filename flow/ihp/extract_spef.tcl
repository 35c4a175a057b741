# Parasitics of a routed database as sign-off extracts them, one SPEF for each corner, in a session of its own:
# MEMC_EXTRACT_ODB is read, MEMC_EXTRACT_DIR gets the files (flow/ihp/extract.tcl)
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(MEMC_EXTRACT_ODB)
source [file join [file dirname [info script]] extract.tcl]
memc_write_spef $::env(MEMC_EXTRACT_DIR)
