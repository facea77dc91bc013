# ==============================================================================
# post_cts.tcl -- port budgets against the built tree, then repair
# ==============================================================================

# The SDC places port delays at the registers' mean clock arrival, which
# exists only once the tree is built, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(IBOC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
