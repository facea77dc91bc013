# ==============================================================================
# iboc_chip.flat.sdc -- the core's spi_csn exception in flat timing
# ==============================================================================

# spi_csn into the core's readiness synchronizer
# The core signs this path off against its own bound, and the core's views
# leave it out. Flat, it would fall under the chip's bound of spi_sck into
# clk_core, which no SPI input budget can meet, so it takes the core's
# bound here, counted from the chip's own SPI input budget.
if {$::iboc_mode eq "func"} {
  set csn_sync [get_pins -quiet {u_core/u_spi.u_sync_csn.stage1*/D}]
  if {[llength $csn_sync] != 1} {
    error "constraints: [llength $csn_sync] D pins of u_core/u_spi.u_sync_csn.stage1 found, 1 expected"
  }
  # spi_csn level into its synchronizer: one clk_core period past the SPI input budget
  set_max_delay [expr {$::budget(spi_in_max) + 11.111}] -ignore_clock_latency -from [get_ports spi_csn] -to $csn_sync
  # no hold across the crossing
  set_false_path -hold -from [get_ports spi_csn] -to $csn_sync
}
