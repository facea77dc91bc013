# ==============================================================================
# check_utilization.tcl -- core cells and macros over the chip's core
# ==============================================================================

# usage: IBOC_CORE_ODB=CORE.odb IBOC_CHIP_ODB=CHIP.odb \
#          openroad -no_init -exit scripts/check_utilization.tcl

set target 53.0

# The core is sized from synthesis with 15% growth for the tree and repair,
# and the floorplan check holds that projection to 1.5 points. The finished
# layout is held to the same band.
set tolerance 1.5

proc fail {message} {
  puts "UTILIZATION FAIL: $message"
  exit 1
}

proc open_db {variable} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
  set path $::env($variable)
  if {![file isfile $path]} {
    fail "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if {[$db getChip] eq "NULL"} {
    fail "$path holds no design"
  }
  return [[$db getChip] getBlock]
}

# Core: cells and macros
# Fill and decap (class CORE SPACER) hold no logic and are left out.
set core [open_db IBOC_CORE_ODB]
set core_dbu [$core getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$core getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $core_dbu / $core_dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_area == 0.0 || $macro_area == 0.0} {
  fail "[$core getName] has no cells or no macros"
}

# Chip: core area
set chip [open_db IBOC_CHIP_ODB]
set chip_dbu [$chip getDbUnitsPerMicron]
set box [$chip getCoreArea]
set core_area [expr {double([$box dx]) * [$box dy] / $chip_dbu / $chip_dbu}]
if {$core_area == 0.0} {
  fail "[$chip getName] has no core area"
}

# Verdict
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells %.0f um2, macros %.0f um2 of %s; core %.0f um2 of %s" \
  $cell_area $macro_area [$core getName] $core_area [$chip getName]]
set line [format "%.2f%%, target %.1f%% +- %.1f" $utilization $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  fail $line
}
puts "UTILIZATION PASS: $line"
