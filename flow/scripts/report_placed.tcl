# ==============================================================================
# report_placed.tcl -- setup of a placed iboc_core, one mode, slow corner
# ==============================================================================

# Run in openroad with IBOC_ODB, IBOC_MODE and SLOW_LIB_FILES set. Wires are
# estimated from placement with the platform's layer RC.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IBOC_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc constraints/iboc_core.$::env(IBOC_MODE).sdc
estimate_parasitics -placement

# summary
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 8 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
