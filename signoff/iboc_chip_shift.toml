# ============================================================================
# iboc_chip_shift.toml : chip power and IR drop in scan shift
# ============================================================================
include = "signoff/iboc_chip.toml"

# Random-fill shift workload
# The core block's power is taken from the best earlier run of iboc_core on
# the same GDS. A whole run outranks the partial shift run, so the block
# counts at its functional power unless macro_mw gives its shift figure.
[power]
mode     = "shift"
workload = "+test=shiftfill"
from_ns  = "shift_fill_from_ns"
to_ns    = "shift_fill_to_ns"
