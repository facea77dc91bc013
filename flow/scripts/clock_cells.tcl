# ==============================================================================
# clock_cells.tcl -- clock muxes and test-clock gates beside their loads
# ==============================================================================

# Each clock mux drives one scan group's subtree once the chains are
# stitched. It is moved to the centre of its loads, with the test-clock
# gate that feeds it, so that clk_core and test_clk are buffered by the
# clock tree up to the mux and the one-sink net from gate to mux stays
# short. Detailed placement legalizes them.
set block [ord::get_db_block]
set moved {}

proc load_centre {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    error "clock_cells: net [$net getName] has no loads"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
               [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

foreach {mux gate} {
  u_tcu.u_mux_g0.u_cell   u_tcu.u_gate_g0.u_cell
  u_tcu.u_mux_g1.u_cell   u_tcu.u_gate_g1.u_cell
  u_tcu.u_mux_g2.u_cell   u_tcu.u_gate_g2.u_cell
  u_tcu.u_mux_g3.u_cell   u_tcu.u_gate_g3.u_cell
  u_tcu.u_mux_fe.u_cell   {}
  u_tcu.u_mux_spi.u_cell  {}
} {
  set mux_inst [$block findInst $mux]
  if {$mux_inst eq "NULL"} {
    error "clock_cells: no instance $mux"
  }
  set output [$mux_inst findITerm X]
  lassign [load_centre [$output getNet]] x y
  $mux_inst setLocation $x $y
  lappend moved $mux
  if {$gate ne ""} {
    set gate_inst [$block findInst $gate]
    if {$gate_inst eq "NULL"} {
      error "clock_cells: no instance $gate"
    }
    $gate_inst setLocation [expr {$x - [[$gate_inst getMaster] getWidth]}] $y
    lappend moved $gate
  }
  puts [format "clock_cells: %-24s at (%.1f, %.1f) um" $mux \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
puts "clock_cells: [llength $moved] cells moved"
