# ==============================================================================
# handoff_write.tcl -- netlists and corner SPEF of one level
# ==============================================================================

# usage: IBOC_HANDOFF_ODB=6_final.odb IBOC_HANDOFF_PREFIX=DIR/NAME \
#          IBOC_HANDOFF_LAYOUT=NAME.layout RCX_RULES=RULES \
#          openroad -no_init -exit scripts/handoff_write.tcl

set prefix $::env(IBOC_HANDOFF_PREFIX)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The ECO's extraction writes slow and fast with the sign-off scaling
set ::env(IBOC_EXTRACT_ODB) $::env(IBOC_HANDOFF_ODB)
set ::env(IBOC_SPEF_PREFIX) $prefix
source [file dirname [info script]]/../flow/scripts/extract_corners.tcl

# Typical corner at the rules' nominal values
adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
write_spef ${prefix}_typ.spef

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# Fill, pad fillers and bond pads hold no device and have no Liberty view,
# so both netlists leave them out. Antenna diodes and supply pads stay.
set block [ord::get_db_block]
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $prefix.v
write_verilog -include_pwr_gnd -remove_cells $physical $prefix.pg.v

# ------------------------------------------------------------------------------
# Figures for the layout read-back
# ------------------------------------------------------------------------------

# Die box in microns, every port, and each master that a GDS must hold
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set file [open $::env(IBOC_HANDOFF_LAYOUT) w]
puts $file "top [$block getName]"
puts $file [format "die %.3f %.3f %.3f %.3f" \
  [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
  [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
foreach bterm [$block getBTerms] {
  puts $file "port [$bterm getName]"
}
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
dict for {master count} $masters {
  puts $file "master $master $count"
}
close $file
puts "handoff_write: [$block getName], [llength [$block getInsts]] instances, [dict size $masters] masters"
