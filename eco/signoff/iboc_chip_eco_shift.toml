# ============================================================================
# iboc_chip_eco_shift.toml : release 1.1 chip power and IR drop in scan shift
# ============================================================================
include = "signoff/iboc_chip_eco.base.toml"

# The core counts at the power of the run named here: its whole shift run.
# make signoff, whose core shift run is partial, names the core's
# functional run instead (-D core_run=iboc_core_eco), which bounds the drop.
[vars]
core_run = "iboc_core_eco_shift"

# ----------------------------------------------------------------------------
# Hardened block of release 1.1, counted at its shift power
# ----------------------------------------------------------------------------
[[macro]]
name   = "iboc_core"
lef    = "build/eco/views/iboc_core.lef"
gds    = "build/eco/views/iboc_core.gds"
lib    = { slow = "build/eco/views/iboc_core_slow.lib", typical = "build/eco/views/iboc_core_typ.lib", fast = "build/eco/views/iboc_core_fast.lib" }
report = "build/signoff/$core_run/report.json"

# Random-fill shift workload
[power]
mode     = "shift"
workload = "+test=shiftfill"
from_ns  = "shift_fill_from_ns"
to_ns    = "shift_fill_to_ns"
