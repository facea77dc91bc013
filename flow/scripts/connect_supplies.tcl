# ==============================================================================
# connect_supplies.tcl -- supply pins of cells added since the grid
# ==============================================================================

# Port buffers, tie cells and repair buffers come after pdngen, and the stock
# flow connects their supplies only at the final report.
global_connect
