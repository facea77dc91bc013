# ============================================================================
# iboc_chip_eco.base.toml : release 1.1 chip, both workloads
# ============================================================================
include = ["signoff/iboc_chip.limits.toml", "signoff/iboc_chip.common.toml"]
design  = "designs/iboc_chip_eco.json"
patience = 4

# The chip's flow runs again on the views of release 1.1 in a work folder
# of its own; its database must equal release 1.0's.
[files]
synth = "build/chip/synth/iboc_chip.v"
odb   = "build/flow/iboc_chip_eco/results/ihp-sg13g2/iboc_chip/base/6_final.odb"
gds   = "build/flow/iboc_chip_eco/results/ihp-sg13g2/iboc_chip/base/6_final.gds"

[frozen]
start = "build/flow/iboc_chip/results/ihp-sg13g2/iboc_chip/base/6_final.odb"
keep  = ["netlist", "placement", "pins", "pin_order", "outline"]
