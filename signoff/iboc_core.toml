# ============================================================================
# iboc_core.toml : sign-off configuration of the main partition
# ============================================================================
include = "signoff/iboc_core.limits.toml"
design  = "designs/iboc_core.json"
patience = 4

[files]
synth = "build/flow/iboc_core/results/ihp-sg13g2/iboc_core/base/1_2_yosys.v"
odb   = "build/flow/iboc_core/results/ihp-sg13g2/iboc_core/base/6_final.odb"
gds   = "build/flow/iboc_core/results/ihp-sg13g2/iboc_core/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/iboc_core.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iboc_core.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/iboc_core.capture.sdc"]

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
# Corners, with the pad cells' views for the chip bench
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
