# ==============================================================================
# extract_corners.tcl -- corner SPEF of a routed database, scaled as signed off
# ==============================================================================

# Reads IBOC_EXTRACT_ODB and writes IBOC_SPEF_PREFIX_slow.spef and _fast.spef.
# Extraction rewrites every wire and drops the router's patches, so it runs
# in a session that writes no database.
read_db $::env(IBOC_EXTRACT_ODB)

# Without wires the SPEF would be empty and every later slack optimistic
set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$wired == 0} {
  error "extract_corners: $::env(IBOC_EXTRACT_ODB) has no routed net"
}

# Cut resistances
# The platform's setRC.tcl leaves a tenth of the technology LEF's cut
# resistances in the database. Extraction takes the LEF's, as sign-off does.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}

# Nominal extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Corner scaling
# The rules are nominal only. Sign-off takes 1.12 times their capacitance at
# the slow corner and 0.88 times at the fast one, with resistance unchanged.
# Each adjust_rc scales the extracted values, not the last adjusted ones.
foreach {corner factor} {slow 1.12 fast 0.88} {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $::env(IBOC_SPEF_PREFIX)_$corner.spef
}
