# ==============================================================================
# rows.tcl -- cell rows in the gap around the core block
# ==============================================================================

# The rows under the core block go; those left around it take the antenna
# diodes, close beside the block's edge.
lassign $::env(IBOC_BLOCK_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
