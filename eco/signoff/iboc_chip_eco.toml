# ============================================================================
# iboc_chip_eco.toml : release 1.1 of the chip, on the ECO core's views
# ============================================================================
include = "signoff/iboc_chip_eco.base.toml"

# ----------------------------------------------------------------------------
# Hardened block of release 1.1
# ----------------------------------------------------------------------------
[[macro]]
name   = "iboc_core"
lef    = "build/eco/views/iboc_core.lef"
gds    = "build/eco/views/iboc_core.gds"
lib    = { slow = "build/eco/views/iboc_core_slow.lib", typical = "build/eco/views/iboc_core_typ.lib", fast = "build/eco/views/iboc_core_fast.lib" }
report = "build/signoff/iboc_core_eco/report.json"
