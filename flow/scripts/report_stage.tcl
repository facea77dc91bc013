# ==============================================================================
# report_stage.tcl -- timing of an iboc_core database, one mode and corner
# ==============================================================================

# Run in openroad with IBOC_ODB, IBOC_MODE, IBOC_CORNER (slow or fast) and
# IBOC_LIBS (that corner's Liberty files) set. Wires come from global route
# when the database holds it, else from placement, with the corner's
# capacitance scale.
define_corners $::env(IBOC_CORNER)
foreach lib $::env(IBOC_LIBS) {
  read_liberty $lib
}
read_db $::env(IBOC_ODB)
set ::env(CORNERS) $::env(IBOC_CORNER)
source flow/scripts/layer_rc.tcl
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf*]] > 0}]
read_sdc constraints/iboc_core.$::env(IBOC_MODE).sdc

if {[catch {estimate_parasitics -global_routing}]} {
  puts "report_stage: no global route in the database, wires from placement"
  estimate_parasitics -placement
}

# summary
puts "report_stage: $::env(IBOC_MODE) $::env(IBOC_CORNER) clock_tree_built=$::clock_tree_built"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -violators -digits 3 -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew} -digits 3
report_clock_latency
