# ==============================================================================
# tapcell.tcl -- rows cut around the macros with their halo
# ==============================================================================

# The kit has no tap or end cells; only the rows under the macros and their
# halo are removed.
lassign $::env(IBOC_MACRO_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
