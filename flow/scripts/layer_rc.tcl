# ==============================================================================
# layer_rc.tcl -- wire RC fitted to the block's extraction, per corner
# ==============================================================================

# Wire RC for the placement estimates comes from the platform. Its layer
# figures were fitted on small designs, where Metal5 got half the extracted
# capacitance and TopMetal1 none, so long nets on the upper layers were
# estimated at half their load. The layers and cuts below are fitted to
# the block's own routed extraction instead (nominal values, per um).
source $::env(PLATFORM_DIR)/setRC.tcl

# Layers
#   layer         resistance   capacitance
set layers {
    Metal2        4.4E-04      1.12E-04
    Metal3        4.4E-04      1.68E-04
    Metal4        4.4E-04      1.38E-04
    Metal5        4.4E-04      1.93E-04
    TopMetal1     1.3E-05      1.12E-04
}

# Cuts, as the technology LEF and extract_corners.tcl have them
#   cut           resistance
set cuts {
    Via1          2.0E-02
    Via2          2.0E-02
    Via3          2.0E-02
    Via4          2.0E-02
    TopVia1       4.0E-03
    TopVia2       2.2E-03
}

# Sign-off times the slow corner with 1.12 times the extracted capacitance
# and the fast corner with 0.88 times, so the estimates that repair works
# from are scaled the same way.
set scales {slow 1.12 typ 1.0 fast 0.88}
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set commands [split [read $file] \n]
close $file

foreach corner $::env(CORNERS) {
  set scale [dict get $scales $corner]
  foreach command $commands {
    if {![regexp {^\s*set_wire_rc\s} $command]} continue
    if {![regexp -- {-capacitance\s+(\S+)} $command -> capacitance]} continue
    regsub -- {-capacitance\s+\S+} $command "-capacitance [expr {$capacitance * $scale}] -corner $corner" scaled
    eval $scaled
  }
  foreach {layer resistance capacitance} $layers {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
  }
}

foreach {cut resistance} $cuts {
  set_layer_rc -via $cut -resistance $resistance
}
