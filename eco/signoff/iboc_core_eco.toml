# ============================================================================
# iboc_core_eco.toml : release 1.1 of the main partition, a functional ECO
# ============================================================================
include = ["signoff/iboc_core.limits.toml", "signoff/iboc_core.common.toml"]
design  = "designs/iboc_core_eco.json"
patience = 4

# The patched RTL is synthesized again for equivalence; the layout is
# release 1.0's routed block with the changed cones (flow variant v1_1).
[files]
synth = "build/eco/synth/results/ihp-sg13g2/iboc_core/base/1_2_yosys.v"
odb   = "build/flow/iboc_core/results/ihp-sg13g2/iboc_core/v1_1/6_final.odb"
gds   = "build/flow/iboc_core/results/ihp-sg13g2/iboc_core/v1_1/6_final_fill.gds"

# ----------------------------------------------------------------------------
# Modes, with the additions of release 1.1
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/iboc_core.func.sdc", "constraints/iboc_core_eco.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iboc_core.shift.sdc", "constraints/iboc_core_eco.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/iboc_core.capture.sdc", "constraints/iboc_core_eco.sdc"]

# ----------------------------------------------------------------------------
# Release 1.0 as the start
# ----------------------------------------------------------------------------
[frozen]
start  = "build/flow/iboc_core/results/ihp-sg13g2/iboc_core/eco/6_final.odb"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_spi.frame_ready*", "u_spi.spi_ready*", "u_spi.u_sync_ready.stage*", "u_spi.u_sync_csn.stage*",
          "_*_", "fanout*", "hold*"]
reason = "the six new registers of the patch join the clock tree as sinks; the gates, fanout buffers and hold buffers of the replaced cones are removed, and the goal on cells_removed holds their count to the netlist edit's"

# ----------------------------------------------------------------------------
# The ECO's own targets, derived in runs/r18_release_1_1.rst
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 126

[[goal]]
figure = "cells_removed"
min    = 96
max    = 96

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 450

# ----------------------------------------------------------------------------
# SPI reset and readiness of release 1.1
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
