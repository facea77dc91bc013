# ==============================================================================
# decap_fill.tcl -- decap cells in place of fill on a routed block
# ==============================================================================

# With fill cells alone the block's Activ stays under the kit's 35% global
# minimum (AFil.g), and decap cells carry more Activ than fill of the same
# width. Put in after routing, a decap's Metal1 can break spacing to the
# router's wires, so the router's own checker runs over the block and every
# decap near one of its markers goes back to the fill that it replaced.
# The fill there was clean, so no second check is needed.

proc decap_fill {report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set decap_8 [$db findMaster sg13g2_decap_8]
  set decap_4 [$db findMaster sg13g2_decap_4]
  set fill_8 [$db findMaster sg13g2_fill_8]
  set fill_4 [$db findMaster sg13g2_fill_4]
  set fill_1 [$db findMaster sg13g2_fill_1]
  set decap_8_width [$decap_8 getWidth]

  # Swap
  # fill_4 and decap_4 have the same width; fill_8 becomes decap_8 and fill_1.
  set swapped {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq $fill_4} {
      $inst swapMaster $decap_4
      lappend swapped [list 4 $inst]
    } elseif {$master eq $fill_8} {
      set name [$inst getName]
      lassign [$inst getLocation] x y
      set orient [$inst getOrient]
      odb::dbInst_destroy $inst
      set decap [odb::dbInst_create $block $decap_8 ${name}_decap]
      $decap setOrient $orient
      $decap setLocation $x $y
      $decap setPlacementStatus PLACED
      set rest [odb::dbInst_create $block $fill_1 ${name}_rest]
      $rest setOrient $orient
      $rest setLocation [expr {$x + $decap_8_width}] $y
      $rest setPlacementStatus PLACED
      lappend swapped [list 8 $decap $rest $name]
    }
  }
  global_connect
  puts "decap_fill: [llength $swapped] fill cells swapped"

  # Router markers
  drt::check_drc -output_file $report
  set grid [expr {20 * $dbu}]
  set margin [expr {int(0.5 * $dbu)}]
  array set bucket {}
  set markers 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      continue
    }
    incr markers
    set box [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
               [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
    lassign $box bx0 by0 bx1 by1
    for {set gx [expr {$bx0 / $grid}]} {$gx <= $bx1 / $grid} {incr gx} {
      for {set gy [expr {$by0 / $grid}]} {$gy <= $by1 / $grid} {incr gy} {
        lappend bucket($gx,$gy) $box
      }
    }
  }
  close $channel
  set listed [regexp -all -line {^violation type:} [read [set channel [open $report]]]]
  close $channel
  if {$listed != $markers} {
    error "decap_fill: $listed markers in $report, $markers with a box"
  }

  # Revert decaps near markers
  set reverted 0
  foreach entry $swapped {
    set decap [lindex $entry 1]
    set box [$decap getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set near 0
    for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid && !$near} {incr gx} {
      for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid && !$near} {incr gy} {
        if {![info exists bucket($gx,$gy)]} continue
        foreach marker $bucket($gx,$gy) {
          lassign $marker mx0 my0 mx1 my1
          if {$mx0 < $x1 && $mx1 > $x0 && $my0 < $y1 && $my1 > $y0} {
            set near 1
            break
          }
        }
      }
    }
    if {!$near} continue
    incr reverted
    if {[lindex $entry 0] == 4} {
      $decap swapMaster $fill_4
    } else {
      lassign [$decap getLocation] x y
      set orient [$decap getOrient]
      odb::dbInst_destroy [lindex $entry 2]
      odb::dbInst_destroy $decap
      set fill [odb::dbInst_create $block $fill_8 [lindex $entry 3]]
      $fill setOrient $orient
      $fill setLocation $x $y
      $fill setPlacementStatus PLACED
    }
  }
  global_connect
  puts "decap_fill: $markers router markers, [expr {[llength $swapped] - $reverted}] decap cells kept, $reverted back to fill"
  return [list $markers [expr {[llength $swapped] - $reverted}] $reverted]
}
