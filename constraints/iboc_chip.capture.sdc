# ==============================================================================
# iboc_chip.capture.sdc -- iboc_chip in scan capture mode
# ==============================================================================

set iboc_level chip
set iboc_mode capture

source constraints/iboc_chip_budgets.tcl
source constraints/iboc_constraints.tcl
