# ==============================================================================
# write_def.tcl -- DEF of a database, for the layout picture
# ==============================================================================

read_db $::env(IBOC_DEF_ODB)
write_def $::env(IBOC_DEF_OUT)
