# ==============================================================================
# iboc_chip_budgets.tcl -- iboc_chip port budgets and board loads
# ==============================================================================

# Budgets at the pads, as the specification gives them
array set iboc_budget {
  fe_in_min    2.0
  fe_in_max   26.0
  ofs_out_min  0.0
  ofs_out_max 26.0
  sb_out_min   0.0
  sb_out_max  10.0
  spi_in_min   0.0
  spi_in_max  40.0
  spi_out_min  0.0
  spi_out_max 40.0
}

# Test modes: 20% of the 12.5 ns test_clk period at every pad
array set iboc_budget {
  test_in_min      0.0
  test_in_max      2.5
  test_out_min     0.0
  test_out_max     2.5
  test_sb_out_min  0.0
  test_sb_out_max  2.5
}

# Board loads in pF
array set iboc_load {
  sb     10.0
  other   5.0
}
