# ==============================================================================
# floorplan.tcl -- scan swap, macro rows and blockages for iboc_core
# ==============================================================================

# Scan flops
# On IHP scan_replace crashes once the power grid exists, so the swap runs
# here, straight after the floorplan is initialized.
scan_replace

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set channel $::env(CHANNEL_WIDTH)
lassign $::env(IBOC_MACRO_HALO) halo_x halo_y

# Instances whose name matches a pattern and whose master is a given SRAM,
# in index order; the count is checked against the plan.
proc sram_instances {pattern words_bits count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "RM_IHPSG13_1P_${words_bits}_*" $master] && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "floorplan: $count instances of $words_bits matching $pattern expected, found [llength $found]: $found"
  }
  return [lsort -dictionary $found]
}

# The lower-left corner is placed exactly: place_macro moves a macro onto its
# own track grid, which would lift the rows off the core edges.
proc place_sram {name x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc snap {value} {
  return [expr {round($value * 100.0) / 100.0}]
}

set eq_banks [sram_instances {u_eq_bank} 2048x64 5]
set cr_state [sram_instances {u_cr_state} 256x64 1]
set fft_in [sram_instances {u_fft_in} 256x32 2]
set fft_ws [sram_instances {u_fft_ws} 256x48 4]
set sb_buf [sram_instances {u_sb_buf} 256x32 1]

# ------------------------------------------------------------------------------
# South row, equalizer banks 0 to 2
# ------------------------------------------------------------------------------

# Pins face north (MX) and the banks sit flush with the core's south edge.
# The two gaps between them are equal; clk_core enters through the west one.
lassign [size_of [lindex $eq_banks 0]] bank_w bank_h
set row_gap [expr {(($x1 - $x0) - 3 * $bank_w) / 2.0}]
if {$row_gap < $channel} {
  error "floorplan: south row gap of [format %.1f $row_gap] um is below the $channel um channel; the core is too narrow"
}
place_sram [lindex $eq_banks 0] $x0 $y0 MX
place_sram [lindex $eq_banks 1] [snap [expr {$x0 + $bank_w + $row_gap}]] $y0 MX
place_sram [lindex $eq_banks 2] [snap [expr {$x1 - $bank_w}]] $y0 MX
set ::iboc_clock_gap [list [expr {$x0 + $bank_w}] [expr {$x0 + $bank_w + $row_gap}]]

# ------------------------------------------------------------------------------
# North row east, equalizer banks 3 and 4
# ------------------------------------------------------------------------------

# Pins face south (R0). Bank 3 stands one halo pair west of bank 4, so the
# north-west corner stays as wide as possible for the north pins' logic.
set north_y [snap [expr {$y1 - $bank_h}]]
set north_gap [expr {2 * $halo_x}]
place_sram [lindex $eq_banks 4] [snap [expr {$x1 - $bank_w}]] $north_y R0
place_sram [lindex $eq_banks 3] [snap [expr {$x1 - 2 * $bank_w - $north_gap}]] $north_y R0

# ------------------------------------------------------------------------------
# Middle band
# ------------------------------------------------------------------------------

set band_y0 [expr {$y0 + $bank_h + $channel}]
set band_y1 [expr {$y1 - $bank_h - $channel}]
set middle_y [expr {($band_y0 + $band_y1) / 2.0}]
set wide_channel [expr {2 * $channel}]

# West: the two FFT input buffers low in the band and the loop state above
# them, facing each other across the carrier-recovery logic. The buffers
# stand one channel above bank 0's pin channel, whose wires leave over
# them. The west edge above the loop state is left to the fe_* pins,
# which face their pads one pad pitch apart.
lassign [size_of $cr_state] state_w state_h
lassign [size_of [lindex $fft_in 0]] in_w in_h
set recovery_channel $wide_channel
set in_y [snap [expr {$band_y0 + $channel}]]
place_sram [lindex $fft_in 0] $x0 $in_y MX
place_sram [lindex $fft_in 1] [snap [expr {$x0 + $in_w + 2 * $halo_x}]] $in_y MX
place_sram $cr_state $x0 [snap [expr {$in_y + $in_h + $recovery_channel}]] R0

# Centre: the FFT working set as two facing pairs stacked in one column.
lassign [size_of [lindex $fft_ws 0]] ws_w ws_h
set ws_x [snap [expr {($x0 + $x1 - $ws_w) / 2.0}]]
set pair_h [expr {2 * $ws_h + $wide_channel}]
foreach pair {0 1} {
  set base [expr {$middle_y + ($pair == 0 ? -$wide_channel / 2.0 - $pair_h : $wide_channel / 2.0)}]
  place_sram [lindex $fft_ws [expr {2 * $pair}]] $ws_x [snap $base] MX
  place_sram [lindex $fft_ws [expr {2 * $pair + 1}]] $ws_x [snap [expr {$base + $ws_h + $wide_channel}]] R0
}

# East: the soft-bit buffer flush with the east edge, below the sb_* pins,
# pins up toward the output logic.
lassign [size_of $sb_buf] sb_w sb_h
set ::iboc_sb_pin_span [expr {($::env(IBOC_PIN_PITCH) * 11) / 2.0}]
place_sram $sb_buf [snap [expr {$x1 - $sb_w}]] \
  [snap [expr {$y0 + ($y1 - $y0) / 2.0 - $::iboc_sb_pin_span - $channel - $sb_h}]] MX

# ------------------------------------------------------------------------------
# Blockages
# ------------------------------------------------------------------------------

# Macro boxes in microns
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc add_blockage {kind lx ly ux uy} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
  if {$kind eq "soft"} {
    $blockage setSoft
  }
  return $blockage
}

# Slivers
# Rows narrower than one channel between a macro and its neighbour or the
# core edge get a hard blockage: nothing placed there could be routed out.
set slivers 0
foreach a $boxes {
  lassign $a name orient ax0 ay0 ax1 ay1
  foreach {edge gap lx ly ux uy} [list \
      west [expr {$ax0 - $x0}] $x0 $ay0 $ax0 $ay1 \
      east [expr {$x1 - $ax1}] $ax1 $ay0 $x1 $ay1 \
      south [expr {$ay0 - $y0}] $ax0 $y0 $ax1 $ay0 \
      north [expr {$y1 - $ay1}] $ax0 $ay1 $ax1 $y1] {
    if {$gap > 0.01 && $gap < $channel} {
      add_blockage hard $lx $ly $ux $uy
      incr slivers
    }
  }
  foreach b $boxes {
    lassign $b other - bx0 by0 bx1 by1
    if {$other eq $name} continue
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    if {$overlap_y > 0 && $bx0 >= $ax1 && $bx0 - $ax1 < $channel} {
      add_blockage hard $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]
      incr slivers
    }
    if {$overlap_x > 0 && $by0 >= $ay1 && $by0 - $ay1 < $channel} {
      add_blockage hard [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0
      incr slivers
    }
  }
}

# Channel mouths
# Each pin edge has a channel one channel deep. Its open ends get a soft
# blockage, so the placer keeps unrelated logic out of the routes that
# leave the channel. An end at the core edge is closed and needs none.
set mouths 0
foreach a $boxes {
  lassign $a name orient ax0 ay0 ax1 ay1
  if {$orient eq "R0"} {
    set cy0 [expr {$ay0 - $channel}]
    set cy1 $ay0
  } else {
    set cy0 $ay1
    set cy1 [expr {$ay1 + $channel}]
  }
  foreach end {west east} {
    if {$end eq "west"} {
      set mx0 [expr {$ax0 - $channel / 2.0}]
      set mx1 [expr {$ax0 + $channel / 2.0}]
    } else {
      set mx0 [expr {$ax1 - $channel / 2.0}]
      set mx1 [expr {$ax1 + $channel / 2.0}]
    }
    set mx0 [expr {max($mx0, $x0)}]
    set mx1 [expr {min($mx1, $x1)}]
    if {$mx1 - $mx0 < $channel * 0.75} continue
    add_blockage soft $mx0 $cy0 $mx1 $cy1
    incr mouths
  }
}

puts "floorplan: [llength $boxes] macros placed, $slivers sliver blockages, $mouths channel-mouth blockages"

# ------------------------------------------------------------------------------
# Test regions
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] test_regions.tcl]
