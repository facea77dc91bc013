# ==============================================================================
# iboc_chip.func.sdc -- iboc_chip in functional mode
# ==============================================================================

set iboc_level chip
set iboc_mode func

source constraints/iboc_chip_budgets.tcl
source constraints/iboc_constraints.tcl
