# ==============================================================================
# iboc_chip.capture.sdc -- iboc_chip in scan capture mode
# ==============================================================================

set iboc_level chip
set iboc_mode capture

source constraints/iboc_chip_budgets.tcl
source constraints/iboc_constraints.tcl

# The tester holds the functional clocks low while test_mode is high
# (specification, section 6.3), where the clock muxes pass test_clk. The
# core's view marks its clk_core, fe_clk and spi_sck pins as clock pins,
# which would otherwise stand unclocked in this mode.
set_case_analysis 0 [must_ports {clk_core fe_clk spi_sck}]
