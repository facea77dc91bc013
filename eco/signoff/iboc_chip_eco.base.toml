# ============================================================================
# iboc_chip_eco.base.toml : release 1.1 chip, both workloads
# ============================================================================
include = ["signoff/iboc_chip.limits.toml", "signoff/iboc_chip.common.toml"]
design  = "designs/iboc_chip_eco.json"
patience = 4

# The chip's flow runs again on the views of release 1.1 in a work folder
# of its own; only its GDS, which holds the core's, differs from release 1.0.
[files]
synth = "build/chip/synth/iboc_chip.v"
odb   = "build/flow/iboc_chip_eco/results/ihp-sg13g2/iboc_chip/base/6_final.odb"
gds   = "build/flow/iboc_chip_eco/results/ihp-sg13g2/iboc_chip/base/6_final.gds"

# The final database equals release 1.0's byte for byte, which signoff
# refuses as a start (the start is the final layout itself), so the start
# is release 1.0's routed database, whose netlist, placement, pins and
# outline the finish keeps. make eco-chip-check compares the final
# databases byte for byte.
[frozen]
start = "build/flow/iboc_chip/results/ihp-sg13g2/iboc_chip/base/5_route.odb"
keep  = ["netlist", "placement", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# The ECO's own targets: the patch changes nothing at the chip's level
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0
