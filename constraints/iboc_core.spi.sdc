# ==============================================================================
# iboc_core.spi.sdc -- spi_csn into clk_core, every core mode
# ==============================================================================

# spi_csn into clk_core
# spi_csn enters clk_core through the synchronizer u_spi.u_sync_csn for
# the port's readiness (specification, section 6.2). spi_csn carries the SPI input
# budget against spi_sck, which no clk_core path can meet, and the
# synchronizer only has to see its level between frames. The path is
# bounded to one clk_core period beyond that budget, without hold, as the
# other crossings are. In the test modes, and against the test clocks in
# the flow's merged constraints, the path is timed like any other input,
# hold included.
if {$::iboc_mode in {func flow}} {
  set csn_sync [get_pins -quiet {u_spi.u_sync_csn.stage1*/D}]
  if {[llength $csn_sync] != 1} {
    error "constraints: [llength $csn_sync] D pins of u_spi.u_sync_csn.stage1 found, 1 expected"
  }
}
if {$::iboc_mode eq "func"} {
  # spi_csn level into its synchronizer: one clk_core period past the SPI input budget
  set_max_delay [expr {$::budget(spi_in_max) + 11.111}] -ignore_clock_latency -from [must_ports spi_csn] -to $csn_sync
  # no hold across the crossing
  set_false_path -hold -from [must_ports spi_csn] -to $csn_sync
} elseif {$::iboc_mode eq "flow"} {
  # the same toward clk_core alone, so that the flow repairs hold against the test clocks
  set_max_delay [expr {$::budget(spi_in_max) + 11.111}] -ignore_clock_latency \
    -from [must_ports spi_csn] -to [get_clocks clk_core]
  # no hold toward clk_core
  set_false_path -hold -from [must_ports spi_csn] -to [get_clocks clk_core]
}
