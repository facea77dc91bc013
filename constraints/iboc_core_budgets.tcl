# ==============================================================================
# iboc_core_budgets.tcl -- iboc_core port budgets derived from the pads
# ==============================================================================

# The chip's budgets, less the pad cells between its pins and these ports:
# sg13g2_IOPadIn on every input, sg13g2_IOPadOut16mA on ofs_*, spi_miso
# and spi_irq, sg13g2_IOPadOut30mA on sb_* and sb_clk. Pad delays are from
# the IHP IO Liberty, slow corner (1.08 V, 125 C) and fast corner (1.32 V,
# -40 C), inputs driven by sg13g2_buf_4 with 10 fF on p2c, outputs at the
# board load:
#
#   sg13g2_IOPadIn       pad to p2c            0.753 ns slow   0.045 ns fast
#   sg13g2_IOPadOut16mA  c2p to pad, 5 pF      3.439 ns slow   1.127 ns fast
#   sg13g2_IOPadOut30mA  c2p to pad, 10 pF     4.115 ns slow   1.447 ns fast
#                        rise / fall, slow     4.115 / 3.907 ns (4.111 least rise)
#
# A late pad counts 1.05 times, an early one 0.95 times (5% OCV). Budgets
# count from the registers' mean clock arrival while each check takes its
# early or late edge, so 5% of the clock pad (0.038 ns at most) is added
# to a maximum and taken from a minimum.
#
#   input max   chip max + 1.05 x 0.753 + 0.038          = chip max + 0.83
#   input min   chip min + 0.95 x 0.045 - 0.038          = chip min (+0.005)
#   output max  chip max + 1.05 x 3.439 + 0.038          = chip max + 3.65
#   output min  chip min + 0.95 x 1.127 - 0.038          = chip min + 1.03
#
# Outputs through the 30 mA pads (sb_*) against test_clk, as in the test
# modes, take 1.05 x 4.115 + 0.038 = 4.36 ns on a maximum and
# 0.95 x 1.447 - 0.038 = 1.33 ns on a minimum.
#
# Soft bits and sb_clk leave through the same 30 mA pad, so only the pads'
# difference counts: 10 + 1.05 x 4.115 - 0.95 x 4.111 = 10.42 ns for setup
# and 0.95 x 3.907 - 1.05 x 4.115 = -0.61 ns for hold (fast corner: 10.18
# and -0.53 ns).
array set iboc_budget {
  fe_in_min    2.00
  fe_in_max   26.83
  ofs_out_min  1.03
  ofs_out_max 29.65
  sb_out_min  -0.61
  sb_out_max  10.42
  spi_in_min   0.00
  spi_in_max  40.83
  spi_out_min  1.03
  spi_out_max 43.65
}

# Test modes: the chip's 2.5 ns (20% of test_clk) through the same pads,
# that is 26.6% for inputs, 49.2% for 16 mA outputs and 54.9% for sb_*.
array set iboc_budget {
  test_in_min      0.00
  test_in_max      3.33
  test_out_min     1.03
  test_out_max     6.15
  test_sb_out_min  1.33
  test_sb_out_max  6.86
}

# Loads are the output pads' c2p pins (0.025 pF at 16 mA, 0.037 pF at 30 mA).
array set iboc_load {
  sb     0.04
  other  0.04
}
