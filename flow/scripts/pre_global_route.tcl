# ==============================================================================
# pre_global_route.tcl -- SRAM diodes, new cells' supplies, routes across SRAMs
# ==============================================================================

# Diodes beside the SRAMs' inputs and beside the gates that they drive.
# Legalization pushes a few diodes beyond their reach where the rows under
# an SRAM's pins are full (9 of 1,360 on run 29's clock tree), so the
# missing ones are added again, up to three rounds.
source [file join $::env(IBOC_ROOT) flow scripts macro_diodes.tcl]
for {set round 1} {$round <= 3} {incr round} {
  lassign [macro_diodes] inputs loads protected
  if {$inputs + $loads == 0} break
  detailed_placement
}
check_placement -verbose

global_connect

# SRAMs
# The SRAMs leave gaps in Metal4 between their supply stripes, and the
# Metal5 straps land on those stripes through via arrays. Wires routed
# across a memory in those gaps shorted the stripes and the arrays (run
# 18: 461 of 558 router violations over the loop-state memory), so
# Metal4 is closed over each SRAM, 2 um clear of its pin edges, and the
# routes cross on Metal5 and TopMetal1.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set closed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {2 * $dbu}]
  odb::dbObstruction_create $block $metal4 [$box xMin] [expr {[$box yMin] + $margin}] \
    [$box xMax] [expr {[$box yMax] - $margin}]
  incr closed
}
puts "pre_global_route: Metal4 closed over $closed SRAMs"

# TopMetal1 carries the routes that cross an SRAM upright, between wide
# supply straps, so the global router keeps half of it in reserve. With
# Metal4 closed alone, the detailed router stood at 636 violations after
# 12 iterations on TopMetal1 and Metal5 over the loop-state memory; with
# the reserve it reached 0 in the seventh (runs 18 and 19).
set_global_routing_layer_adjustment TopMetal1 0.5
