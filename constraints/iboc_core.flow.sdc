# ==============================================================================
# iboc_core.flow.sdc -- iboc_core for synthesis, placement and repair
# ==============================================================================

# Both clock families at once, with test_mode and scan_en free, so that
# repair sees functional, test and scan paths alike; sign-off reads the
# three mode files instead.
set iboc_level core
set iboc_mode flow

source constraints/iboc_core_budgets.tcl
source constraints/iboc_constraints.tcl
source constraints/iboc_core.spi.sdc
