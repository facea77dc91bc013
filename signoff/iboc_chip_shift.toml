# ============================================================================
# iboc_chip_shift.toml : chip power and IR drop in scan shift
# ============================================================================
include = "signoff/iboc_chip.toml"

# Random-fill shift workload
# The core block counts with the power of the core's latest whole run on
# the same GDS, so the core's whole shift run must come just before this one
# (make signoff keeps that order). After only a partial shift run of the
# core, the block counts at its functional power.
[power]
mode     = "shift"
workload = "+test=shiftfill"
from_ns  = "shift_fill_from_ns"
to_ns    = "shift_fill_to_ns"
