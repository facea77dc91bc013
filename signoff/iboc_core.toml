# ============================================================================
# iboc_core.toml : sign-off configuration of the main partition
# ============================================================================
include = ["signoff/iboc_core.limits.toml", "signoff/iboc_core.common.toml"]
design  = "designs/iboc_core.json"
patience = 4

[files]
synth = "build/flow/iboc_core/results/ihp-sg13g2/iboc_core/base/1_2_yosys.v"
odb   = "build/flow/iboc_core/results/ihp-sg13g2/iboc_core/eco/6_final.odb"
gds   = "build/flow/iboc_core/results/ihp-sg13g2/iboc_core/eco/6_final_fill.gds"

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
# SPI reset of release 1.0
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_spi.*", "u_tcu.phase"]
reason = "the SPI frame logic and its handshake take rst_n unsynchronized, because spi_sck runs only inside a frame and no frame starts within the reset's 200 ns minimum after rst_n rises; the test clock counter runs only while test_clk toggles, which the tester starts after rst_n is high"
