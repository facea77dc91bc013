# ============================================================================
# iboc_chip.common.toml : modes, macros, corners and crossings of both releases
# ============================================================================
# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/iboc_chip.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iboc_chip.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/iboc_chip.capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Corners, with the pad cells' own views
# ----------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Output pads at the board's load
# ----------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["u_pad_e_sb_*/pad", "u_pad_n_ofs_*/pad", "u_pad_n_spi_miso/pad", "u_pad_n_spi_irq/pad"]
reason = "the specification's board loads (10 pF on the soft-bit pins, 5 pF elsewhere) lie above the output pads' own Liberty limits, though within their delay tables"

# ----------------------------------------------------------------------------
# Crossings at the chip level
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.rst_n"]
reason = "chip reset into the hardened core, which releases it through its own synchronizers; the core's crossings are judged at its own level"

[[crossing]]
scheme = "other"
from   = ["u_core.spi_irq"]
to     = ["spi_irq"]
reason = "interrupt level that the host samples at any time, bounded by set_max_delay"
