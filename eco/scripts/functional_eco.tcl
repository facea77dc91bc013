# ==============================================================================
# functional_eco.tcl -- place and route the cones of a functional ECO
# ==============================================================================

# IBOC_ECO_ODB holds the released block with the new cones connected
# (eco_netlist.py); IBOC_ECO_CELLS and IBOC_ECO_NETS list the cells it added
# and the nets whose pins it changed. IBOC_ECO_SDC holds the constraints
# that the new release adds. The result goes to IBOC_ECO_RESULT,
# with its SDC, corner SPEF and reports beside it.
set script_dir [file dirname [file normalize [info script]]]
set source_database [file normalize $::env(IBOC_ECO_ODB)]
set result_database [file normalize $::env(IBOC_ECO_RESULT)]
set result_root [file rootname $result_database]
set route_report ${result_root}_drc.rpt
file mkdir [file dirname $result_database]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

set ::step_start [clock milliseconds]
set ::step_times {}
proc step_done {name} {
  set seconds [expr {([clock milliseconds] - $::step_start) / 1000.0}]
  lappend ::step_times $name $seconds
  puts [format "functional_eco: step %-20s %8.1f s" $name $seconds]
  set ::step_start [clock milliseconds]
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not -exact $lines ""]
}

# Corner parasitics of a database on disk, extracted in a session of its own
proc read_corner_spef {database prefix} {
  set ::env(IBOC_EXTRACT_ODB) $database
  set ::env(IBOC_SPEF_PREFIX) $prefix
  exec openroad -no_init -exit -threads 1 [file join $::script_dir extract_corners.tcl] >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

set ::figures [dict create]
proc timing_summary {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set failing [llength [sta::find_timing_paths -path_delay $side -scenes $scene \
                             -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
      dict set ::figures $stage "$corner $check WNS ns" [format %.3f [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]
      dict set ::figures $stage "$corner $check failing" $failing
    }
    foreach check {max_slew max_capacitance max_fanout} {
      sta::redirect_string_begin
      report_check_types -scenes $corner -$check -violators
      dict set ::figures $stage "$corner $check pins" [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
    }
  }
}

# Detailed routing, again with a net's wires destroyed where the router
# finds a pin without an access point (DRT-1231) on a net it did not touch
proc route_detailed {report} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -verbose 1} message]} {
      return
    }
    if {$attempt > 3 || ![regexp {No access point for (\S+)/([^/\s]+) \(} $message -> instance pin]} {
      error $message
    }
    set net [[[ord::get_db_block] findITerm $instance/$pin] getNet]
    puts "functional_eco: DRT-1231 at $instance/$pin, net [$net getName] rerouted"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc overlaps {box boxes} {
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Database and corners
# ------------------------------------------------------------------------------

puts "functional_eco: [ord::thread_count] threads"

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $source_database
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)
source [file join $script_dir layer_rc.tcl]
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2-$::env(MAX_ROUTING_LAYER) 0.0

set new_cells [read_lines $::env(IBOC_ECO_CELLS)]
set touched_nets [read_lines $::env(IBOC_ECO_NETS)]
foreach name $new_cells {
  if {[$block findInst $name] eq "NULL"} {
    error "functional_eco: new cell $name is not in the database"
  }
  set ::is_new($name) 1
}
puts "functional_eco: [llength $new_cells] new cells, [llength $touched_nets] nets with changed pins"

# The released block's metal fill is taken out and put in again by the
# flow's finishing step.
set fill_shapes 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fill_shapes
}
puts "functional_eco: $fill_shapes metal fill shapes removed"

# Fill and decap cells are taken out so that the new cells find room. Each
# one that a new cell does not cover goes back under its own name.
set spacers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]] ||
      [string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    lappend spacers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "functional_eco: [llength $spacers] fill and decap cells taken out"
step_done load

# ------------------------------------------------------------------------------
# Extracted parasitics and constraints
# ------------------------------------------------------------------------------

estimate_parasitics -placement
read_corner_spef $::env(IBOC_ECO_START) ${result_root}_input
cd $::env(IBOC_ROOT)
set ::clock_tree_built 1
read_sdc $::env(IBOC_SDC)
read_sdc $::env(IBOC_ECO_SDC)
set_propagated_clock [all_clocks]
timing_summary edited
step_done report_input

# ------------------------------------------------------------------------------
# Legalization and repair of the new cells
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set ::placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  set ::connected([$net getName]) [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# Only the new cells and the ones that repair adds or resizes may move.
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists ::is_new($name)] || ![info exists ::placed($name)] ||
        [lindex $::placed($name) 0] ne [[$inst getMaster] getName]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize
step_done legalize

# Repair acts only where the new cones miss: the released block has no
# violation at these margins. The nets of the new cones are estimated from
# placement, so a larger setup margin, as the flow's own repair rounds
# take, would only send repair to paths of the released block.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05

# Hold at the new registers
# repair_timing -hold leaves the path from spi_csn into u_sync_csn in the
# test modes, where the group clock's insertion delay exceeds the input's
# minimum (RSZ-0064, -2.9 ns at the slow corner). Each new register's data
# pin that still misses hold gets delay cells ahead of it, one at a time,
# while its setup keeps room; the test modes' input budget leaves tens of ns.
set delay_index 0
foreach name $new_cells {
  set inst [$block findInst $name]
  if {[$inst findITerm SCD] eq "NULL"} continue
  for {set count 0} {$count < 12} {incr count} {
    set pin [get_pins "$name/D"]
    if {[get_property $pin slack_min] >= 0.05 || [get_property $pin slack_max] < 2.0} break
    set location [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]
    set location [lmap coordinate $location {expr {$coordinate / double([$block getDbUnitsPerMicron])}}]
    incr delay_index
    while {[$block findInst eco_delay_$delay_index] ne "NULL" || [$block findNet eco_delay_$delay_index] ne "NULL"} {
      incr delay_index
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins $pin -location $location -buffer_name eco_delay_$delay_index -net_name eco_delay_$delay_index
  }
  set pin [get_pins "$name/D"]
  puts [format "functional_eco: %s/D hold %.3f ns, setup %.3f ns, %d delay cells" $name \
    [get_property $pin slack_min] [get_property $pin slack_max] $count]
}

legalize
check_placement -verbose
step_done repair

set added 0
set resized 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists placed($name)]} {
    incr added
    dict set moved $name 1
  } elseif {$placed($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    if {[lindex $placed($name) 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
    dict set moved $name 1
  }
}
puts "functional_eco: repair added $added cells and resized $resized"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Wires of every net whose pins changed, here or in the netlist edit, or
# whose cells moved
foreach name $touched_nets {
  set touched($name) 1
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  set changed [expr {[info exists touched($name)] || ![info exists connected($name)] || $connected($name) ne $pins}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
puts "functional_eco: [llength $rerouted] nets to route"
set channel [open ${result_root}_rerouted.txt w]
puts $channel [join [lsort $rerouted] "\n"]
close $channel

global_route -allow_congestion -congestion_report_file ${result_root}_congestion.rpt
step_done global_route
route_detailed $route_report
step_done detailed_route

# Antennas
set antenna_rounds 0
set antenna_before [check_antennas]
while {$antenna_before > 0 && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  legalize
  global_route -allow_congestion
  route_detailed $route_report
  incr antenna_rounds
  set antenna_after [check_antennas]
  if {$antenna_after >= $antenna_before} {
    puts "functional_eco: antenna round $antenna_rounds left $antenna_after nets, $antenna_before before it"
    break
  }
  set antenna_before $antenna_after
}
set antenna_nets [check_antennas]
step_done antennas

if {![design_is_routed]} {
  error "functional_eco: the design has unrouted nets"
}
set channel [open $route_report]
set route_markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

# ------------------------------------------------------------------------------
# Fill cells and supplies
# ------------------------------------------------------------------------------

# Cells that the antenna repair added count with the others
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists ::placed($name)] ||
      $::placed($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    dict set moved $name 1
  }
}
set cell_boxes {}
foreach inst [$block getInsts] {
  if {[dict exists $moved [$inst getName]]} {
    set box [$inst getBBox]
    lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set restored 0
set gaps {}
foreach spacer $spacers {
  lassign $spacer name master location orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  set box [$inst getBBox]
  if {[overlaps $box $cell_boxes]} {
    lappend gaps [list $name $orient [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbInst_destroy $inst
    continue
  }
  $inst setPlacementStatus PLACED
  incr restored
}
puts "functional_eco: [llength $gaps] fill and decap cells left out where cells went"

# The rest of each left-out cell's place gets fill cells, widest first.
# filler_placement would fill every gap again, over the fill put back.
set fill_masters {}
foreach width {8 4 2 1} {
  set master [$db findMaster sg13g2_fill_$width]
  lappend fill_masters [$master getWidth] $master
}
set filled 0
foreach gap $gaps {
  lassign $gap name orient x0 y0 x1 y1
  set free [list [list $x0 $x1]]
  foreach box $cell_boxes {
    lassign $box cx0 cy0 cx1 cy1
    if {$cy0 >= $y1 || $cy1 <= $y0} continue
    set next {}
    foreach span $free {
      lassign $span a b
      if {$cx1 <= $a || $cx0 >= $b} {
        lappend next $span
        continue
      }
      if {$cx0 > $a} { lappend next [list $a $cx0] }
      if {$cx1 < $b} { lappend next [list $cx1 $b] }
    }
    set free $next
  }
  set index 0
  foreach span $free {
    lassign $span x end
    while {$x < $end} {
      foreach {width master} $fill_masters {
        if {$width <= $end - $x} break
      }
      if {$width > $end - $x} {
        error "functional_eco: a gap of [expr {$end - $x}] units at $name is narrower than a fill cell"
      }
      set inst [odb::dbInst_create $block $master ${name}_eco[incr index]]
      $inst setOrient $orient
      $inst setLocation $x $y0
      $inst setPlacementStatus PLACED
      incr filled
      set x [expr {$x + $width}]
    }
  }
}
puts "functional_eco: $filled fill cells in the rest of their places"
check_placement
global_connect

# Boxes of the added and moved cells, for the picture of the ECO's area
set dbu [$block getDbUnitsPerMicron]
set channel [open ${result_root}_cells.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $moved [$inst getName]] || [info exists ::is_new([$inst getName])]} {
    set box [$inst getBBox]
    puts $channel [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $channel

write_db $result_database
write_sdc -no_timestamp $result_root.sdc
step_done write

# ------------------------------------------------------------------------------
# Result on extracted parasitics
# ------------------------------------------------------------------------------

read_corner_spef $result_database $result_root
timing_summary routed
step_done report_result

puts ""
puts [format "functional_eco: %-30s %10s %10s" figure edited routed]
dict for {name value} [dict get $figures edited] {
  puts [format "functional_eco: %-30s %10s %10s" $name $value [dict get $figures routed $name]]
}
puts [format "functional_eco: %-30s %10s" "nets routed" [llength $rerouted]]
puts [format "functional_eco: %-30s %10s" "router markers" $route_markers]
puts [format "functional_eco: %-30s %10s" "antenna nets" $antenna_nets]
puts [format "functional_eco: %-30s %10s" "antenna rounds" $antenna_rounds]
set total 0.0
foreach {name seconds} $::step_times {
  set total [expr {$total + $seconds}]
}
puts [format "functional_eco: step %-20s %8.1f s" total $total]
