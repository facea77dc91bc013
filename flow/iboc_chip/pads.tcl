# ==============================================================================
# pads.tcl -- pad ring of iboc_chip, every pad by name
# ==============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_side [expr {[$die xMax] / double($dbu)}]
set pitch $::env(IBOC_PAD_PITCH)
set pad_width [expr {[[[$block findInst u_pad_w_fe_clk] getMaster] getWidth] / double($dbu)}]

# Supplies of the pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ------------------------------------------------------------------------------
# Pad rows
# ------------------------------------------------------------------------------

# Bond pads stand between the seal ring and the pad cells
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Pads sit on whole-micron sites between the corners
set row_start [expr {$io_offset + $::env(IO_LENGTH)}]
set row_end [expr {$die_side - $row_start}]
set end_gap [expr {$pitch - $pad_width}]

# Pads in the order given, the first one's lower edge at start, then one
# pitch apart in the direction of step (+1 or -1)
proc place_run {row start step names} {
  set position $start
  foreach name $names {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      error "pads: no instance $name"
    }
    place_pad -row $row -location [expr {round($position)}] $name
    set position [expr {$position + $step * $::env(IBOC_PAD_PITCH)}]
  }
}

# Two pads one pitch apart, centred on centre; the first lies on the side
# of step
proc place_pair {row centre step names} {
  set master [[[ord::get_db_block] findInst [lindex $names 0]] getMaster]
  set half_width [expr {[$master getWidth] / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set first [expr {$centre - $half_width + $step * $::env(IBOC_PAD_PITCH) / 2.0}]
  place_run $row $first [expr {-$step}] $names
}

# Mean centre of some pins of the placed core block along one axis
proc block_pin_centre {names axis} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sum 0.0
  foreach name $names {
    set iterm [[$block findInst u_core] findITerm $name]
    if {$iterm eq "NULL"} {
      error "pads: u_core has no pin $name"
    }
    set box [$iterm getBBox]
    if {$axis eq "x"} {
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    } else {
      set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  return [expr {$sum / [llength $names]}]
}

# ------------------------------------------------------------------------------
# West edge, north to south
# ------------------------------------------------------------------------------

# fe_clk and the sample bus, each pad centred on its block pin, then the
# I/O supply pair, then the core pair centred in what is left
set west_signals {u_pad_w_fe_clk u_pad_w_fe_valid u_pad_w_fe_sob}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend west_signals u_pad_w_fe_data_$bit
}
set top [expr {round([block_pin_centre fe_clk y] - $pad_width / 2.0)}]
place_run IO_WEST $top -1 [concat $west_signals {u_pad_w_iovdd_0 u_pad_w_iovss_0}]
set free_top [expr {$top - ([llength $west_signals] + 1) * $pitch - $end_gap}]
place_pair IO_WEST [expr {($row_start + $free_top) / 2.0}] +1 {u_pad_w_vdd_0 u_pad_w_vss_0}

# ------------------------------------------------------------------------------
# North edge, west to east
# ------------------------------------------------------------------------------

# Offset return first, then SPI, reset and test from the west corner; the
# supply pairs share the rest evenly
set north_signals {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend north_signals u_pad_n_ofs_data_$bit
}
lappend north_signals u_pad_n_ofs_valid u_pad_n_spi_sck u_pad_n_spi_csn u_pad_n_spi_mosi \
  u_pad_n_spi_miso u_pad_n_spi_irq u_pad_n_rst_n u_pad_n_test_mode u_pad_n_scan_en u_pad_n_test_clk
set left [expr {round([block_pin_centre {ofs_data[0]} x] - $pad_width / 2.0)}]
place_run IO_NORTH $left +1 $north_signals
set free_left [expr {$left + [llength $north_signals] * $pitch}]
set share [expr {($row_end - $free_left) / 3.0}]
set index 0
foreach pair {{u_pad_n_vdd_0 u_pad_n_vss_0} {u_pad_n_iovdd_0 u_pad_n_iovss_0} {u_pad_n_vdd_1 u_pad_n_vss_1}} {
  place_pair IO_NORTH [expr {$free_left + ($index + 0.5) * $share}] -1 $pair
  incr index
}

# ------------------------------------------------------------------------------
# East edge, north to south
# ------------------------------------------------------------------------------

# Soft bits centred on the block's pins, sb_clk in their middle; a supply
# pair centred in the space on either side
set east_signals {u_pad_e_sb_valid}
foreach bit {0 1 2 3} {
  lappend east_signals u_pad_e_sb_data_$bit
}
lappend east_signals u_pad_e_sb_clk
foreach bit {4 5 6 7} {
  lappend east_signals u_pad_e_sb_data_$bit
}
lappend east_signals u_pad_e_sb_last
set pin_names {sb_valid sb_last}
set centre [block_pin_centre $pin_names y]
set span [expr {([llength $east_signals] - 1) * $pitch}]
set top [expr {round($centre + $span / 2.0 - $pad_width / 2.0)}]
place_run IO_EAST $top -1 $east_signals
set signal_top [expr {$top + $pad_width}]
set signal_bottom [expr {$top - $span}]
place_pair IO_EAST [expr {($signal_top + $end_gap + $row_end) / 2.0}] +1 {u_pad_e_vdd_0 u_pad_e_iovdd_0}
place_pair IO_EAST [expr {($row_start + $signal_bottom - $end_gap) / 2.0}] +1 {u_pad_e_iovss_0 u_pad_e_vss_0}

# ------------------------------------------------------------------------------
# South edge, west to east
# ------------------------------------------------------------------------------

# clk_core faces its block pin in the gap of the south SRAM row, with the
# I/O supply pair beside it and a core pair centred on either side
set clock_x [expr {round([block_pin_centre clk_core x] - $pad_width / 2.0)}]
place_run IO_SOUTH [expr {$clock_x - $pitch}] +1 {u_pad_s_iovdd_0 u_pad_s_clk_core u_pad_s_iovss_0}
set west_free [expr {$clock_x - $pitch - $end_gap}]
set east_free [expr {$clock_x + $pitch + $pad_width + $end_gap}]
place_pair IO_SOUTH [expr {($row_start + $west_free) / 2.0}] -1 {u_pad_s_vdd_0 u_pad_s_vss_0}
place_pair IO_SOUTH [expr {($east_free + $row_end) / 2.0}] -1 {u_pad_s_vdd_1 u_pad_s_vss_1}

# ------------------------------------------------------------------------------
# Every pad placed, apart from its neighbours
# ------------------------------------------------------------------------------

# Each signal pad faces its block pin, so that the route between them is
# straight
set pad_pins 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]] || [string match *vdd* [$inst getName]] || [string match *vss* [$inst getName]]} continue
  if {![regexp {^u_pad_[nesw]_(\w+?)(?:_(\d+))?$} [$inst getName] -> port bit]} {
    error "pads: [$inst getName] names no port"
  }
  set pin [expr {$bit eq "" ? $port : "$port\[$bit\]"}]
  set box [$inst getBBox]
  set axis [expr {[$inst getOrient] in {R0 MX} ? "x" : "y"}]
  set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2.0 / $dbu : ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set offset [expr {abs($centre - [block_pin_centre [list $pin] $axis])}]
  if {$offset > 1.0 && $pin ne "clk_core"} {
    error "pads: [$inst getName] stands [format %.1f $offset] um off its pin $pin"
  }
  incr pad_pins
}
puts "pads: $pad_pins signal pads face their block pins"

# Each pair of neighbours must leave room for at least one I/O filler,
# because some supply pads break the kit's rules where they abut another.
set edges {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    error "pads: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set edge [expr {[$box yMin] < $dbu * $die_side / 2 ? "south" : "north"}]
    lappend spans($edge) [list [$box xMin] [$box xMax] [$inst getName]]
  } else {
    set edge [expr {[$box xMin] < $dbu * $die_side / 2 ? "west" : "east"}]
    lappend spans($edge) [list [$box yMin] [$box yMax] [$inst getName]]
  }
}
set row_limits [list [expr {round($row_start * $dbu)}] [expr {round($row_end * $dbu)}]]
foreach edge {west north east south} {
  set previous_end [lindex $row_limits 0]
  set previous corner
  foreach span [lsort -integer -index 0 $spans($edge)] {
    lassign $span low high name
    if {$low - $previous_end < $dbu} {
      error "pads: $name leaves no filler room to $previous on the $edge edge"
    }
    set previous_end $high
    set previous $name
  }
  if {[lindex $row_limits 1] - $previous_end < $dbu} {
    error "pads: $previous leaves no filler room to the corner on the $edge edge"
  }
  puts "pads: $edge edge holds [llength $spans($edge)] pads"
}

# ------------------------------------------------------------------------------
# Corners, fillers and bond pads
# ------------------------------------------------------------------------------

place_corners sg13g2_Corner

set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

connect_by_abutment

# Bond pads carry the chip's ports
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

# The bond pad placer puts each port on TopMetal2, above the signal layers;
# the bond pad is drawn on every metal, so the signal ports move to
# TopMetal1 in the same place.
set top_signal_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $pin
  }
  if {[llength $boxes] != 1} {
    error "pads: port [$bterm getName] has [llength $boxes] bond pad shapes, one expected"
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $top_signal_layer {*}[lindex $boxes 0]
  $pin setPlacementStatus FIRM
}

remove_io_rows
