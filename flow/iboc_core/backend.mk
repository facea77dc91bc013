# ==============================================================================
# backend.mk -- iboc_core settings from placement repair to GDS
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# The Liberty fanout limit of 8 binds the tree too. Repair waits for
# post_cts.tcl, which first reads the SDC again against the built tree.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100

# Each SRAM gets a leaf of its own: clustered, their clock pins sat at the
# end of millimetre wires beyond the slew limit.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -distance_between_buffers $(CTS_BUF_DISTANCE) \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -macro_clustering_size 1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(IBOC_ROOT)/flow/scripts/post_cts.tcl
# Margins for the difference between estimated wires and the extraction
export SETUP_SLACK_MARGIN     = 0.2
export HOLD_SLACK_MARGIN      = 0.1
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export TNS_END_PERCENT        = 100

# test_mode selects every clock ahead of the port budgets' reference pins,
# and the stock metrics report then never ends.
export SKIP_REPORT_METRICS    = 1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export PRE_GLOBAL_ROUTE_TCL   = $(IBOC_ROOT)/flow/scripts/pre_global_route.tcl

# Decap cells put in by the fill step break Metal1 spacing to the wires, so
# rows are filled with fill cells, and the ECO's last round swaps in decap
# cells where the router's checker allows them (decap_fill.tcl).
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# Metal fill of the block itself: the chip fills only outside it, and the
# chip's density windows reach over the core.
export USE_FILL               = 1
