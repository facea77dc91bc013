# ==============================================================================
# pdn_feeds.tcl -- block strap ends and supply pads joined to the ring
# ==============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Special wiring
# ------------------------------------------------------------------------------

# Hook scripts run inside a procedure, so the wires are global
set ::swires [dict create]
foreach name {VDD VSS} {
  dict set ::swires $name [odb::dbSWire_create [$block findNet $name] ROUTED]
}

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A rectangle in microns on a net
proc add_box {net layer box type} {
  lassign $box x0 y0 x1 y1
  odb::dbSBox_create [dict get $::swires $net] [[ord::get_db_tech] findLayer $layer] \
    [microns $x0] [microns $y0] [microns $x1] [microns $y1] $type
}

# TopVia2 cuts on a 1.96 um pitch, each one's metal inside box. A cut that
# would come closer than the cut spacing to a TopVia2 already drawn, by
# pdngen or here, is left out: a block strap end and a pad feed can share
# one stretch of ring.
proc add_vias {net box type} {
  set via [[ord::get_db_tech] findVia TopVia2EWNS]
  lassign $box x0 y0 x1 y1
  set count 0
  for {set x [expr {$x0 + 1.0}]} {$x <= $x1 - 1.0} {set x [expr {$x + 1.96}]} {
    for {set y [expr {$y0 + 1.0}]} {$y <= $y1 - 1.0} {set y [expr {$y + 1.96}]} {
      if {[via_blocked $x $y]} continue
      odb::dbSBox_create [dict get $::swires $net] $via [microns $x] [microns $y] $type
      via_keep [list [expr {$x - 0.45}] [expr {$y - 0.45}] [expr {$x + 0.45}] [expr {$y + 0.45}]]
      incr count
    }
  }
  if {$count == 0} {
    error "pdn: no room for a TopVia2 on $net in $box"
  }
  return $count
}

# TopVia2 cut areas by 20 um bucket
proc via_keep {box} {
  lassign $box x0 y0 x1 y1
  set reach [expr {0.45 + 1.06}]
  set x0 [expr {$x0 - $reach}]
  set y0 [expr {$y0 - $reach}]
  set x1 [expr {$x1 + $reach}]
  set y1 [expr {$y1 + $reach}]
  for {set i [expr {int(floor($x0 / 20.0))}]} {$i <= int(floor($x1 / 20.0))} {incr i} {
    for {set j [expr {int(floor($y0 / 20.0))}]} {$j <= int(floor($y1 / 20.0))} {incr j} {
      dict lappend ::via_cuts $i,$j [list $x0 $y0 $x1 $y1]
    }
  }
}

proc via_blocked {x y} {
  set key "[expr {int(floor($x / 20.0))}],[expr {int(floor($y / 20.0))}]"
  if {![dict exists $::via_cuts $key]} {
    return 0
  }
  foreach box [dict get $::via_cuts $key] {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# The TopVia2 arrays that pdngen drew, as the boxes that hold their cuts
set ::via_cuts [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getTopLayer] getName] ne "TopMetal2" || [[$via getBottomLayer] getName] ne "TopMetal1"} continue
      via_keep [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}

# Shapes of a net on a layer as boxes in microns
proc net_boxes {net layer} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$box getWireShapeType]]
    }
  }
  return $boxes
}

# The ring side of a net on one edge of the die
proc ring_side {net edge} {
  set layer [expr {$edge in {north south} ? "TopMetal2" : "TopMetal1"}]
  set sides {}
  foreach box [net_boxes $net $layer] {
    if {[lindex $box 4] ne "RING"} continue
    lassign $box x0 y0 x1 y1
    set horizontal [expr {$x1 - $x0 > $y1 - $y0}]
    if {$horizontal != ($edge in {north south})} continue
    lappend sides [lrange $box 0 3]
  }
  set index [expr {$edge in {south north} ? 1 : 0}]
  set sorted [lsort -real -index $index $sides]
  return [expr {$edge in {south west} ? [lindex $sorted 0] : [lindex $sorted end]}]
}

# ------------------------------------------------------------------------------
# Core block strap ends to the ring
# ------------------------------------------------------------------------------

# The block's TopMetal1 straps end at its north and south edges. Each one
# goes on across the gap to its own net's ring side, where TopVia2 joins it
# to the ring's TopMetal2.
set core_block [$block findInst u_core]
set block_box [$core_block getBBox]
set block_y0 [expr {[$block_box yMin] / double($dbu)}]
set block_y1 [expr {[$block_box yMax] / double($dbu)}]
lassign [$core_block getLocation] origin_x origin_y
set stubs 0
foreach name {VDD VSS} {
  set mterm [[$core_block getMaster] findMTerm $name]
  if {$mterm eq "NULL"} {
    error "pdn: iboc_core has no $name pin"
  }
  set south [ring_side $name south]
  set north [ring_side $name north]
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
      if {[$shape yMin] != 0 || [$shape yMax] != [[$core_block getMaster] getHeight]} continue
      set x0 [expr {([$shape xMin] + $origin_x) / double($dbu)}]
      set x1 [expr {([$shape xMax] + $origin_x) / double($dbu)}]
      add_box $name TopMetal1 [list $x0 [lindex $south 1] $x1 $block_y0] STRIPE
      add_vias $name [list $x0 [lindex $south 1] $x1 [lindex $south 3]] STRIPE
      add_box $name TopMetal1 [list $x0 $block_y1 $x1 [lindex $north 3]] STRIPE
      add_vias $name [list $x0 [lindex $north 1] $x1 [lindex $north 3]] STRIPE
      incr stubs
    }
  }
}
puts "pdn: $stubs block straps tied to the ring at both ends"
if {$stubs == 0} {
  error "pdn: no full-height TopMetal1 strap found on iboc_core"
}

# Every TopMetal2 strap over the block lies in one of its lanes (straps.mk),
# which its fill leaves free, and every lane holds one.
set lane_pitch [expr {$::env(IBOC_STRAP_PITCH) / 2.0}]
set lanes [dict create]
set block_x0 [expr {[$block_box xMin] / double($dbu)}]
set block_x1 [expr {[$block_box xMax] / double($dbu)}]
foreach name {VDD VSS} {
  foreach box [net_boxes $name TopMetal2] {
    lassign $box x0 y0 x1 y1 type
    if {$type ne "STRIPE" || $x1 <= $block_x0 || $x0 >= $block_x1 || $y1 <= $block_y0 || $y0 >= $block_y1} continue
    set centre [expr {($y0 + $y1) / 2.0 - $block_y0 - $::env(IBOC_STRAP_LANE)}]
    set lane [expr {round($centre / $lane_pitch)}]
    if {abs($centre - $lane * $lane_pitch) > 0.001 || abs($y1 - $y0 - $::env(IBOC_STRAP_WIDTH)) > 0.001} {
      error [format "pdn: %s strap at y %.3f to %.3f um lies outside the block's lanes" $name $y0 $y1]
    }
    dict set lanes $lane $name
  }
}
# Lanes whose strap would overlap the block
set half_width [expr {$::env(IBOC_STRAP_WIDTH) / 2.0}]
set expected 0
for {set k [expr {int(floor((-$half_width - $::env(IBOC_STRAP_LANE)) / $lane_pitch))}]} \
    {$::env(IBOC_STRAP_LANE) + $k * $lane_pitch - $half_width < $block_y1 - $block_y0} {incr k} {
  if {$::env(IBOC_STRAP_LANE) + $k * $lane_pitch + $half_width > 0} {
    incr expected
  }
}
puts "pdn: [dict size $lanes] TopMetal2 straps over the block, each in a lane of its fill ($expected lanes)"
if {[dict size $lanes] != $expected} {
  error "pdn: [dict size $lanes] of the block's $expected strap lanes hold a strap"
}

# ------------------------------------------------------------------------------
# Supply pads to the ring
# ------------------------------------------------------------------------------

# Positions near a pad are given as depth from the pad's inner edge toward
# the core, and as a span along the edge.
proc pad_edge {inst} {
  set block [ord::get_db_block]
  set half [expr {[[$block getDieArea] xMax] / 2}]
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    return [expr {[$box yMin] < $half ? "south" : "north"}]
  }
  return [expr {[$box xMin] < $half ? "west" : "east"}]
}

proc edge_box {inst depth0 depth1 along0 along1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  switch [pad_edge $inst] {
    south {
      set inner [expr {[$box yMax] / double($dbu)}]
      return [list $along0 [expr {$inner + $depth0}] $along1 [expr {$inner + $depth1}]]
    }
    north {
      set inner [expr {[$box yMin] / double($dbu)}]
      return [list $along0 [expr {$inner - $depth1}] $along1 [expr {$inner - $depth0}]]
    }
    west {
      set inner [expr {[$box xMax] / double($dbu)}]
      return [list [expr {$inner + $depth0}] $along0 [expr {$inner + $depth1}] $along1]
    }
    east {
      set inner [expr {[$box xMin] / double($dbu)}]
      return [list [expr {$inner - $depth1}] $along0 [expr {$inner - $depth0}] $along1]
    }
  }
}

# Depth of a box from the pad's inner edge, and its span along the edge
proc box_depth {inst box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pad [$inst getBBox]
  lassign $box x0 y0 x1 y1
  switch [pad_edge $inst] {
    south { set inner [expr {[$pad yMax] / double($dbu)}]; return [list [expr {$y0 - $inner}] [expr {$y1 - $inner}] $x0 $x1] }
    north { set inner [expr {[$pad yMin] / double($dbu)}]; return [list [expr {$inner - $y1}] [expr {$inner - $y0}] $x0 $x1] }
    west  { set inner [expr {[$pad xMax] / double($dbu)}]; return [list [expr {$x0 - $inner}] [expr {$x1 - $inner}] $y0 $y1] }
    east  { set inner [expr {[$pad xMin] / double($dbu)}]; return [list [expr {$inner - $x1}] [expr {$inner - $x0}] $y0 $y1] }
  }
}

# The pad's own pin on a layer nearest the core: its depth (negative, inside
# the pad) and its span along the edge in microns
proc pad_pin {inst mterm_name layer} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  set height [$master getHeight]
  set best {}
  foreach mpin [[$master findMTerm $mterm_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $layer} continue
      if {$best eq "" || [$shape yMax] > [lindex $best 0]} {
        set best [list [$shape yMax] [$shape xMin] [$shape xMax]]
      }
    }
  }
  if {$best eq ""} {
    error "pdn: [$master getName] has no $mterm_name pin on $layer"
  }
  lassign $best top left right
  set box [$inst getBBox]
  if {[pad_edge $inst] in {south north}} {
    set start [expr {[$box xMin] / double($dbu)}]
  } else {
    set start [expr {[$box yMin] / double($dbu)}]
  }
  # The pin spans are symmetric about the pad's middle, so the pad's
  # orientation does not change them.
  return [list [expr {($top - $height) / double($dbu)}] \
    [expr {$start + $left / double($dbu)}] [expr {$start + $right / double($dbu)}]]
}

# The widest span along the edge, within along0 to along1, that keeps
# spacing from every box of the other net on layer between two depths
proc free_span {inst net layer depth0 depth1 along0 along1 spacing} {
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set blocked {}
  foreach box [net_boxes $other $layer] {
    lassign [box_depth $inst [lrange $box 0 3]] d0 d1 a0 a1
    if {$d1 <= $depth0 - $spacing || $d0 >= $depth1 + $spacing} continue
    lappend blocked [list [expr {$a0 - $spacing}] [expr {$a1 + $spacing}]]
  }
  set best [list $along0 $along0]
  set start $along0
  foreach span [lsort -real -index 0 $blocked] {
    lassign $span b0 b1
    if {$b1 <= $start} continue
    set end [expr {min($b0, $along1)}]
    if {$end - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $end]
    }
    set start [expr {max($start, $b1)}]
  }
  if {$along1 - $start > [lindex $best 1] - [lindex $best 0]} {
    set best [list $start $along1]
  }
  if {[lindex $best 1] - [lindex $best 0] < 10.0} {
    error "pdn: no room for the $net feed of [$inst getName] on $layer"
  }
  return $best
}

# A supply port on the feed where it lies over the pad, so that sign-off
# feeds the net there
proc add_port {net layer box} {
  set bterm [[ord::get_db_block] findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [[ord::get_db_block] findNet $net] $net]
    $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  }
  $bterm setSpecial
  lassign $box x0 y0 x1 y1
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] [microns $x0] [microns $y0] [microns $x1] [microns $y1]
  $pin setPlacementStatus FIRM
}

# Existing supply ports (the pad placer adds them without shapes)
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# A span along the edge cut into fingers of at most 28 um, 4 um apart:
# TopMetal1 and TopMetal2 wider than 30 um would need slits.
proc fingers {along0 along1} {
  set width [expr {$along1 - $along0}]
  set count [expr {int(ceil(($width + 4.0) / (28.0 + 4.0)))}]
  set finger [expr {($width - ($count - 1) * 4.0) / $count}]
  set spans {}
  for {set index 0} {$index < $count} {incr index} {
    set start [expr {$along0 + $index * ($finger + 4.0)}]
    lappend spans [list [snap $start] [snap [expr {$start + $finger}]]]
  }
  return $spans
}

proc snap {value} {
  return [expr {round($value / 0.005) * 0.005}]
}

# VDD pads: the TopMetal2 feed abuts the pad's own TopMetal2 landing. On the
# north and south edges it drops to TopMetal1 before the VSS ring, which
# is TopMetal2 there, and rises again onto the VDD ring.
# VSS pads: the TopMetal1 feed abuts the pad's TopMetal1 rail where the pad
# obstruction ends, and runs out to the VSS ring, the outer one.
set feeds 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    set net VDD
    lassign [pad_pin $inst vdd TopMetal2] pin_depth along0 along1
  } elseif {$master eq "sg13g2_IOPadVss"} {
    set net VSS
    lassign [pad_pin $inst vss TopMetal1] pin_depth along0 along1
    set along0 [expr {$along0 + 5.0}]
    set along1 [expr {$along1 - 5.0}]
  } else {
    continue
  }
  set edge [pad_edge $inst]
  lassign [box_depth $inst [ring_side $net $edge]] ring_depth0 ring_depth1
  set other_net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  lassign [box_depth $inst [ring_side $other_net $edge]] other_depth0 other_depth1

  if {$net eq "VSS"} {
    set span [free_span $inst VSS TopMetal1 $pin_depth $ring_depth1 $along0 $along1 3.0]
    foreach finger [fingers {*}$span] {
      add_box VSS TopMetal1 [edge_box $inst $pin_depth $ring_depth1 {*}$finger] PADRING
      if {$edge in {north south}} {
        add_vias VSS [edge_box $inst $ring_depth0 $ring_depth1 {*}$finger] PADRING
      }
      add_port VSS TopMetal1 [edge_box $inst $pin_depth 0.0 {*}$finger]
    }
  } elseif {$edge in {north south}} {
    set hop [expr {$other_depth0 - 3.0}]
    set span [free_span $inst VDD TopMetal1 0.0 $ring_depth1 $along0 $along1 3.0]
    foreach finger [fingers {*}$span] {
      add_box VDD TopMetal2 [edge_box $inst $pin_depth $hop {*}$finger] PADRING
      add_box VDD TopMetal1 [edge_box $inst 0.0 $ring_depth1 {*}$finger] PADRING
      add_vias VDD [edge_box $inst 0.0 $hop {*}$finger] PADRING
      add_vias VDD [edge_box $inst $ring_depth0 $ring_depth1 {*}$finger] PADRING
      add_port VDD TopMetal2 [edge_box $inst $pin_depth 0.0 {*}$finger]
    }
  } else {
    set span [free_span $inst VDD TopMetal2 $pin_depth $ring_depth1 $along0 $along1 3.0]
    foreach finger [fingers {*}$span] {
      add_box VDD TopMetal2 [edge_box $inst $pin_depth $ring_depth1 {*}$finger] PADRING
      add_vias VDD [edge_box $inst $ring_depth0 $ring_depth1 {*}$finger] PADRING
      add_port VDD TopMetal2 [edge_box $inst $pin_depth 0.0 {*}$finger]
    }
  }
  incr feeds
}
puts "pdn: $feeds supply pads feed the ring"
if {$feeds != 12} {
  error "pdn: 12 core supply pads expected, found $feeds"
}
