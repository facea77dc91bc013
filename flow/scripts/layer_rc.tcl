# ==============================================================================
# layer_rc.tcl -- platform wire RC, capacitance scaled per corner
# ==============================================================================

# The platform's figures are nominal. Sign-off times the slow corner with
# 1.12 times the extracted capacitance and the fast corner with 0.88 times,
# so the estimates that repair works from are scaled the same way.
source $::env(PLATFORM_DIR)/setRC.tcl

set scales {slow 1.12 typ 1.0 fast 0.88}
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set commands [split [read $file] \n]
close $file

foreach corner $::env(CORNERS) {
  set scale [dict get $scales $corner]
  foreach command $commands {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $command -> verb]} continue
    if {![regexp -- {-capacitance\s+(\S+)} $command -> capacitance]} continue
    regsub -- {-capacitance\s+\S+} $command "-capacitance [expr {$capacitance * $scale}] -corner $corner" scaled
    eval $scaled
  }
}
