# ==============================================================================
# post_cts.tcl -- port budgets against the built tree, then repair
# ==============================================================================

# The SDC places port delays at the registers' mean clock arrival, which
# exists only once the tree is built, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(IBOC_SDC)
estimate_parasitics -placement

# Long clock wires
# The tree reaches some SRAM clock pins over a millimetre of wire, beyond
# their slew limit at the fast corner.
repair_clock_nets -max_wire_length 400
estimate_parasitics -placement

# Soft-bit hold at the pins
# The data must trail the forwarded sb_clk at the pins by the board's hold
# time, yet leaves the same clock edge. With both corners loaded the repair
# sees sb_clk's latency from the wrong corner and adds nothing, so each
# functional soft-bit path gets a fixed delay chain here, sized at the fast
# corner with one corner loaded. The scan outputs on sb_data stay direct.
set delay_cell sg13g2_dlygate4sd3_1
set delay_count 4
set delayed_pins {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend delayed_pins u_tcu.u_scan_mux_$bit.u_cell/A0
}
set block [ord::get_db_block]
foreach port {sb_valid sb_last} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set buffer [$iterm getInst]
    foreach input [$buffer getITerms] {
      if {[$input isInputSignal]} {
        lappend delayed_pins "[$buffer getName]/[[$input getMTerm] getName]"
      }
    }
  }
}
set inserted 0
foreach pin_name $delayed_pins {
  set pin [get_pins $pin_name]
  set location [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  regsub -all {[^A-Za-z0-9]+} $pin_name _ base
  for {set stage 1} {$stage <= $delay_count} {incr stage} {
    insert_buffer -buffer_cell $delay_cell -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins $pin -location $location -buffer_name sb_hold_${base}_$stage -net_name sb_hold_${base}_$stage
    incr inserted
  }
}
puts "post_cts: $inserted delay cells on [llength $delayed_pins] soft-bit paths"

repair_timing_helper
detailed_placement
global_connect
