# ==============================================================================
# pdn.tcl -- chip supply ring and core straps
# ==============================================================================

# Supply pins of the core block and of cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_side [expr {[[$block getDieArea] xMax] / double($dbu)}]
set core [$block getCoreArea]

# Ring position: the outer ring starts IBOC_RING_PAD_OFFSET inside the pads
set pad_inner [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set ring_width $::env(IBOC_RING_WIDTH)
set ring_spacing $::env(IBOC_RING_SPACING)
set ring_inner [expr {$pad_inner + $::env(IBOC_RING_PAD_OFFSET) + 2 * $ring_width + $ring_spacing}]

# ------------------------------------------------------------------------------
# Ring, followpins and core straps
# ------------------------------------------------------------------------------

# pdngen draws the ring outside the core area; the offsets (left, bottom,
# right, top) put its inner edge at the same place on every side.
set offsets [list \
  [expr {[$core xMin] / double($dbu) - $ring_inner}] \
  [expr {[$core yMin] / double($dbu) - $ring_inner}] \
  [expr {$die_side - $ring_inner - [$core xMax] / double($dbu)}] \
  [expr {$die_side - $ring_inner - [$core yMax] / double($dbu)}]]

# The TopMetal2 straps cross the core block in its lanes (straps.mk): their
# centres lie IBOC_STRAP_LANE above the block's lower edge and every half
# pitch on. pdngen's offset is the first centre above the core area's edge.
set core_block [$block findInst u_core]
if {$core_block eq "NULL"} {
  error "pdn: no instance u_core"
}
set lane_pitch [expr {$::env(IBOC_STRAP_PITCH) / 2.0}]
set block_y [expr {[lindex [$core_block getLocation] 1] / double($dbu)}]
set strap_offset [expr {fmod($block_y + $::env(IBOC_STRAP_LANE) - [$core yMin] / double($dbu), $lane_pitch)}]
if {$strap_offset < $::env(IBOC_STRAP_WIDTH) / 2.0} {
  set strap_offset [expr {$strap_offset + $lane_pitch}]
}
if {$strap_offset + $lane_pitch >= $::env(IBOC_STRAP_PITCH)} {
  error "pdn: strap offset $strap_offset leaves no room for the second net in one pitch"
}
puts [format "pdn: TopMetal2 straps from %.3f um above the core area, block lanes at %.3f um" \
  $strap_offset $::env(IBOC_STRAP_LANE)]

set_voltage_domain -name CORE -power VDD -ground VSS

# VDD is the inner ring, VSS the outer one
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $offsets
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(IBOC_STRAP_WIDTH) -pitch $::env(IBOC_STRAP_PITCH) \
  -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Core block
# Its TopMetal1 straps are its supply pins; the TopMetal2 straps land on
# every one of them.
define_pdn_grid -name block -macro -instances u_core -halo {0 0 0 0}
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
