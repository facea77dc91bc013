# ==============================================================================
# iboc_core.func.sdc -- iboc_core in functional mode
# ==============================================================================

set iboc_level core
set iboc_mode func

source constraints/iboc_core_budgets.tcl
source constraints/iboc_constraints.tcl
source constraints/iboc_core.spi.sdc
