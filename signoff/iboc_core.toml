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
# SPI readiness, SPI reset and the offset pins' soft clear
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_spi.spi_ready"]
to     = ["u_spi.u_sync_ready.stage1"]
reason = "readiness of the register file, a level from clk_core into a two-stage synchronizer in spi_sck; the port decides at the frame's third rising edge from the value sampled at its first"

[[crossing]]
scheme = "synchroniser"
from   = ["spi_csn"]
to     = ["u_spi.u_sync_csn.stage1"]
reason = "the SPI frame select, a level sampled in clk_core by a two-stage synchronizer; readiness waits until it reads high after the register file leaves reset"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_spi.*", "u_tcu.phase"]
reason = "the SPI frame logic and its handshake take rst_n unsynchronized, because spi_sck runs only inside a frame and a frame that starts before the register file is ready is refused by u_spi.frame_ready; the test clock counter runs only while test_clk toggles, which the tester starts after rst_n is high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst.soft_clear_n"]
to     = ["u_rst.u_sync_fe_soft.stage1"]
reason = "the soft-reset pulses, joined in a clk_core register, as a level into a two-stage synchronizer in fe_clk that clears the offset path at an fe_clk edge; each pulse lasts 16 clk_core cycles, over four fe_clk periods"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst.u_sync_fe_soft.stage2"]
to     = ["u_rst.u_sync_soft_back.stage1"]
reason = "the synchronized soft clear, a level back from fe_clk into a two-stage synchronizer in clk_core; the report FIFO's clk_core end takes reports again only once it has read low and then high after a pulse"
