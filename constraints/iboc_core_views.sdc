# ==============================================================================
# iboc_core_views.sdc -- additions to every core mode for the core's views
# ==============================================================================

# spi_csn into its synchronizer
# The core signs off the bound of this path. A view would turn it into a
# setup arc at spi_csn against clk_core, which the chip then times as an
# SPI input under its spi_sck budget, so the views leave the path out.
if {$::iboc_mode in {func flow}} {
  set csn_sync [get_pins -quiet {u_spi.u_sync_csn.stage1*/D}]
  if {[llength $csn_sync] != 1} {
    error "constraints: [llength $csn_sync] D pins of u_spi.u_sync_csn.stage1 found, 1 expected"
  }
  # signed off at the core's own level
  set_false_path -from [must_ports spi_csn] -to $csn_sync
}
