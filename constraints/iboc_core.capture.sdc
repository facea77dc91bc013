# ==============================================================================
# iboc_core.capture.sdc -- iboc_core in scan capture mode
# ==============================================================================

set iboc_level core
set iboc_mode capture

source constraints/iboc_core_budgets.tcl
source constraints/iboc_constraints.tcl
source constraints/iboc_core.spi.sdc
