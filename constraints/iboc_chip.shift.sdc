# ==============================================================================
# iboc_chip.shift.sdc -- iboc_chip in scan shift mode
# ==============================================================================

set iboc_level chip
set iboc_mode shift

source constraints/iboc_chip_budgets.tcl
source constraints/iboc_constraints.tcl
