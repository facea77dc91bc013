# ==============================================================================
# antenna.tcl -- diodes beside the core block's signal pins
# ==============================================================================

# A net that crosses the core block's edge can break the antenna rule in
# the layout while check_antennas, which sees the block only through its
# abstract, passes it. A diode is put beside every input of the block and
# beside every gate that the block drives.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core_block [$block findInst u_core]

# Rows in database units, the site width and the diode's width
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::iboc_rows $rows
set ::iboc_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::iboc_diode_width [$diode_master getWidth]

# The row nearest a point that has room for a diode at the point's x,
# and the diode's legal x in it
proc diode_place {x y} {
  set best {}
  foreach row $::iboc_rows {
    lassign $row x0 y0 x1 y1
    if {$x1 - $x0 < $::iboc_diode_width} continue
    set left [expr {$x0 + (($x - $::iboc_diode_width / 2 - $x0) / $::iboc_site_width) * $::iboc_site_width}]
    set left [expr {max($x0, min($left, $x1 - $::iboc_diode_width))}]
    set distance [expr {abs($left + $::iboc_diode_width / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $left $y0]
    }
  }
  return [lrange $best 1 2]
}

# Diode on a net at a pin's centre
proc add_diode {net iterm} {
  set block [ord::get_db_block]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set name "antenna_[regsub -all {[^A-Za-z0-9]} [$net getName] _]_[incr ::iboc_diodes]"
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  lassign [diode_place $x $y] left bottom
  $diode setLocation $left $bottom
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set ::iboc_diodes 0
set inputs 0
set loads 0
foreach iterm [$core_block getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$iterm isInputSignal]} {
    add_diode $net $iterm
    incr inputs
  } elseif {[$iterm isOutputSignal]} {
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $core_block} {
        add_diode $net $load
        incr loads
      }
    }
  }
}
puts "antenna: $inputs diodes at block inputs, $loads at gates that the block drives"
if {$inputs == 0 || $loads == 0} {
  error "antenna: no block inputs or no driven gates found"
}

detailed_placement
global_connect
check_placement -verbose
