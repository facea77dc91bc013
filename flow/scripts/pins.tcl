# ==============================================================================
# pins.tcl -- iboc_core pins by side, facing their pads
# ==============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set pitch $::env(IBOC_PIN_PITCH)

# Port names with their bits, in the order given
proc bits {args} {
  set names {}
  foreach group $args {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $group -> base high low]} {
      set step [expr {$high >= $low ? -1 : 1}]
      for {set bit $high} {$bit != $low + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $group
    }
  }
  return $names
}

proc pin_at {name layer x y} {
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    error "pins: no port $name"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [pin_size $layer] -force_to_die_boundary
}

proc pin_size {layer} {
  if {$layer eq "Metal2"} {
    return {0.2 0.8}
  }
  return {0.8 0.2}
}

# Each side follows the order of its pads in the chip at the chip's pad
# pitch, and the chip centres each pad on its pin, so every route between
# a pad and its pin is straight and none crosses another.

# West, from the north end: fe_clk, then the sample bus
set west [bits fe_clk fe_valid fe_sob {fe_data[0:15]}]
set y [expr {$core_y1 - $pitch / 2.0}]
foreach name $west {
  pin_at $name Metal3 0 $y
  set y [expr {$y - $pitch}]
}

# North, from the west end: offset return, then SPI, reset and test
set north [bits {ofs_data[0:3]} ofs_valid spi_sck spi_csn spi_mosi spi_miso spi_irq rst_n test_mode scan_en test_clk]
set x [expr {$core_x0 + 20.0}]
foreach name $north {
  pin_at $name Metal2 $x $die_y1
  set x [expr {$x + $pitch}]
}

# East, from the north end: soft bits centred on the core, sb_clk in the
# middle of them
set east [bits sb_valid {sb_data[0:3]} sb_clk {sb_data[4:7]} sb_last]
set y [expr {($core_y0 + $core_y1) / 2.0 + 5 * $pitch}]
foreach name $east {
  pin_at $name Metal3 $die_x1 $y
  set y [expr {$y - $pitch}]
}

# South: clk_core in the gap of the south row that floorplan.tcl left,
# where the chip places its pad
lassign $::iboc_clock_gap gap_x0 gap_x1
pin_at clk_core Metal2 [expr {($gap_x0 + $gap_x1) / 2.0}] 0

# A pin beside an SRAM that stands on its edge could be reached only
# around the macro.
set edge_pins [list west $west north $north east $east]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach {side names} $edge_pins {
    foreach name $names {
      set pin [[$block findBTerm $name] getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set reach [expr {round($::env(CHANNEL_WIDTH) * $dbu)}]
      switch $side {
        west {set blocked [expr {[$box xMin] - [$core xMin] < $reach && $pin_y > [$box yMin] - $reach && $pin_y < [$box yMax] + $reach}]}
        north {set blocked [expr {[$core yMax] - [$box yMax] < $reach && $pin_x > [$box xMin] - $reach / 6 && $pin_x < [$box xMax] + $reach / 6}]}
        east {set blocked [expr {[$core xMax] - [$box xMax] < $reach && $pin_y > [$box yMin] - $reach && $pin_y < [$box yMax] + $reach}]}
      }
      if {$blocked} {
        error "pins: $name on the $side edge lies beside [$inst getName]"
      }
    }
  }
}

# Every port is placed here, none by the pin placer
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: port [$bterm getName] has no place in pins.tcl"
  }
}
