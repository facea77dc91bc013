# ==============================================================================
# floorplan.tcl -- core block in the centre, then the pad ring
# ==============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ------------------------------------------------------------------------------
# Core block
# ------------------------------------------------------------------------------

# Its pins face their pads in R0. The corner lies on the Metal1 to Metal5
# track grid (0.48 um in x, 0.42 um in y), so every pin of the block is on
# one of the chip's tracks.
set core_block [$block findInst u_core]
if {$core_block eq "NULL" || [[$core_block getMaster] getName] ne "iboc_core"} {
  error "floorplan: no instance u_core of iboc_core"
}
set master [$core_block getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set x [expr {round(([$die xMax] / double($dbu) - $width) / 2.0 / 0.48) * 0.48}]
set y [expr {round(([$die yMax] / double($dbu) - $height) / 2.0 / 0.42) * 0.42}]
$core_block setOrient R0
$core_block setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
$core_block setPlacementStatus FIRM
puts [format "floorplan: u_core at (%.2f, %.2f), %.2f x %.2f um" $x $y $width $height]

# ------------------------------------------------------------------------------
# Pad ring
# ------------------------------------------------------------------------------

source $::env(IBOC_ROOT)/flow/iboc_chip/pads.tcl
