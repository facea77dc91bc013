# ==============================================================================
# macro_diodes.tcl -- diodes beside the SRAMs' inputs and their loads
# ==============================================================================

# The antenna rule counts a driver or a diode only through the metal that
# joins it to the gate, and an SRAM's own wire from its pin to its gates
# already takes up to two fifths of the technology LEF's limit. A net into
# an SRAM, or a gate that an SRAM drives, then breaks the rule in the GDS
# where check_antennas, which sees only the SRAM's LEF, passes it. So each
# SRAM input gets an sg13g2_antennanp beside it, as does each gate that an
# SRAM drives, where no diode or driver of the net stands within
# IBOC_DIODE_REACH um already (a tie cell or a buffer beside the pin).
# The procedure adds only what is missing, so the ECO rounds run it again
# after their repair has moved loads to new nets.

set ::iboc_diode_master sg13g2_antennanp
set ::iboc_diode_reach 50.0

# Centre of an instance pin, in database units
proc iboc_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The row nearest a point with room for a diode at the point's x, and the
# diode's legal x in it; detailed_placement settles overlaps afterwards.
proc iboc_diode_place {x y} {
  set best {}
  foreach row $::iboc_diode_rows {
    lassign $row x0 y0 x1 y1
    if {$x1 - $x0 < $::iboc_diode_width} continue
    set left [expr {$x0 + (($x - $::iboc_diode_width / 2 - $x0) / $::iboc_diode_site) * $::iboc_diode_site}]
    set left [expr {max($x0, min($left, $x1 - $::iboc_diode_width))}]
    set distance [expr {abs($left + $::iboc_diode_width / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $left $y0]
    }
  }
  if {$best eq ""} {
    error "macro_diodes: no row has room for a diode"
  }
  return [lrange $best 1 2]
}

# Whether a diode, or with drivers set a driving cell, of the net has its
# pin within reach of a point
proc iboc_diode_near {net x y drivers} {
  set reach [expr {$::iboc_diode_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set is_diode [expr {[$master getName] eq $::iboc_diode_master}]
    if {!$is_diode && !($drivers && [$iterm isOutputSignal])} continue
    lassign [iboc_pin_centre $iterm] px py
    if {abs($px - $x) + abs($py - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# A diode on a net beside a pin
proc iboc_add_diode {net iterm} {
  set block [ord::get_db_block]
  lassign [iboc_pin_centre $iterm] x y
  while {[$block findInst macro_diode_[incr ::iboc_diode_index]] ne "NULL"} {}
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::iboc_diode_master] \
               macro_diode_$::iboc_diode_index]
  lassign [iboc_diode_place $x $y] left bottom
  $diode setLocation $left $bottom
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

# Adds the missing diodes and returns {inputs loads protected}: diodes added
# at SRAM inputs, diodes added at gates that an SRAM drives, and the pins
# that already had a diode or a driver within reach. The caller legalizes.
proc macro_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::iboc_diode_master]
  if {$master eq "NULL"} {
    error "macro_diodes: no master $::iboc_diode_master"
  }
  set ::iboc_diode_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::iboc_diode_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set ::iboc_diode_site [[[lindex [$block getRows] 0] getSite] getWidth]
  set ::iboc_diode_width [$master getWidth]
  if {![info exists ::iboc_diode_index]} {
    set ::iboc_diode_index 0
  }

  set macros 0
  set inputs 0
  set loads 0
  set protected 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$iterm isInputSignal]} {
        lassign [iboc_pin_centre $iterm] x y
        if {[iboc_diode_near $net $x $y 1]} {
          incr protected
        } else {
          iboc_add_diode $net $iterm
          incr inputs
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set load_master [[$load getInst] getMaster]
          if {[$load_master isBlock] || [$load_master getName] eq $::iboc_diode_master} continue
          lassign [iboc_pin_centre $load] x y
          if {[iboc_diode_near $net $x $y 0]} {
            incr protected
          } else {
            iboc_add_diode $net $load
            incr loads
          }
        }
      }
    }
  }
  if {$macros == 0} {
    error "macro_diodes: the block holds no SRAM"
  }
  puts "macro_diodes: $macros SRAMs, $inputs diodes added at their inputs, $loads at gates that they drive, $protected pins already had a diode or driver within $::iboc_diode_reach um"
  return [list $inputs $loads $protected]
}
