# ============================================================================
# iboc_core_eco_shift.toml : release 1.1 core power and IR drop in scan shift
# ============================================================================
include = "signoff/iboc_core_eco.toml"

# Random-fill shift workload
[power]
mode     = "shift"
workload = "+test=shiftfill"
from_ns  = "shift_fill_from_ns"
to_ns    = "shift_fill_to_ns"
