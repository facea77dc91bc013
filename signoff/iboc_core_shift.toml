# ============================================================================
# iboc_core_shift.toml : core power and IR drop in scan shift
# ============================================================================
include = "signoff/iboc_core.toml"

# Random-fill shift workload
[power]
mode     = "shift"
workload = "+test=shiftfill"
from_ns  = "shift_fill_from_ns"
to_ns    = "shift_fill_to_ns"
