# ==============================================================================
# iboc_chip.scan_enable.sdc -- scan_en change window, analysis only
# ==============================================================================

source constraints/iboc_chip.capture.sdc

# Window after a rising edge of test_clk at the pins (ns)
if {![info exists scan_enable_window]} {
  set scan_enable_window {3.25 5.75}
}
lassign $scan_enable_window scan_enable_earliest scan_enable_latest

# scan_en is free, as it is at the change between shift and capture
unset_case_analysis [must_ports scan_en]

# The test-mode budgets count from the registers' mean test_clk arrival,
# whereas the tester places scan_en against the test_clk edge at the pins.
# scan_en is therefore launched from a virtual copy of test_clk, whose
# edges are those at the pin, and its launch from test_clk itself is cut.
# The capture clocks keep their uncertainty.
create_clock -name test_clk_pin -period $test_period
set scan_enable_port [must_ports scan_en]
set_input_delay -clock test_clk_pin -add_delay -min $scan_enable_earliest $scan_enable_port
set_input_delay -clock test_clk_pin -add_delay -max $scan_enable_latest $scan_enable_port
set_false_path -from [get_clocks test_clk] -through [get_pins u_core/scan_en]
