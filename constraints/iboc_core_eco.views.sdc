# ==============================================================================
# iboc_core_eco.views.sdc -- release 1.1 additions for the core's views
# ==============================================================================

source constraints/iboc_core_eco.sdc

# spi_csn into its synchronizer
# The core signs off the bound of this path. A view would turn it into a
# setup arc at spi_csn against clk_core, which the chip then times as an
# SPI input under its spi_sck budget, so the views leave the path out.
if {$::iboc_mode in {func flow}} {
  # signed off at the core's own level
  set_false_path -from [must_ports spi_csn] -to $csn_sync
}
