# ============================================================================
# iboc_chip.toml : sign-off configuration of the chip with its pad ring
# ============================================================================
include = ["signoff/iboc_chip.limits.toml", "signoff/iboc_chip.common.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/chip/synth/iboc_chip.v"
odb   = "build/flow/iboc_chip/results/ihp-sg13g2/iboc_chip/base/6_final.odb"
gds   = "build/flow/iboc_chip/results/ihp-sg13g2/iboc_chip/base/6_final.gds"

# ----------------------------------------------------------------------------
# Hardened block of release 1.0
# ----------------------------------------------------------------------------
[[macro]]
name = "iboc_core"
lef  = "build/views/iboc_core.lef"
gds  = "build/views/iboc_core.gds"
lib  = { slow = "build/views/iboc_core_slow.lib", typical = "build/views/iboc_core_typ.lib", fast = "build/views/iboc_core_fast.lib" }
