# ==============================================================================
# iboc_core.shift.sdc -- iboc_core in scan shift mode
# ==============================================================================

set iboc_level core
set iboc_mode shift

source constraints/iboc_core_budgets.tcl
source constraints/iboc_constraints.tcl
source constraints/iboc_core.spi.sdc
