# ==============================================================================
# eco.tcl -- iboc_core repair on extracted parasitics, incremental reroute
# ==============================================================================

# Reads the routed database IBOC_ECO_ODB and writes IBOC_ECO_RESULT, with its
# SDC, corner SPEF and route report beside it.
set script_dir [file dirname [file normalize [info script]]]
set source_database [file normalize $::env(IBOC_ECO_ODB)]
set result_database [file normalize $::env(IBOC_ECO_RESULT)]
set result_root [file rootname $result_database]
set route_report ${result_root}_drc.rpt
file mkdir [file dirname $result_database]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Step times
set ::step_start [clock milliseconds]
set ::step_times {}
proc step_done {name} {
  set seconds [expr {([clock milliseconds] - $::step_start) / 1000.0}]
  lappend ::step_times $name $seconds
  puts [format "eco: step %-22s %8.1f s" $name $seconds]
  set ::step_start [clock milliseconds]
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

# Slack and electrical misses per corner, kept in ::figures by stage
set ::figures [dict create]
proc timing_summary {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [dict create]
      foreach end [sta::find_timing_paths -path_delay $side -scenes $scene \
                     -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set pin [get_full_name [$end pin]]
        set slack [$end slack]
        if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
          dict set worst $pin $slack
        }
      }
      set total 0.0
      foreach slack [dict values $worst] {
        set total [expr {$total + $slack}]
      }
      dict set ::figures $stage "$corner $check WNS ns" [format %.3f [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]
      dict set ::figures $stage "$corner $check TNS ns" [format %.3f [expr {$total * 1e9}]]
      dict set ::figures $stage "$corner $check failing" [dict size $worst]
    }
    foreach check {max_slew max_capacitance max_fanout} {
      sta::redirect_string_begin
      report_check_types -scenes $corner -$check -violators
      dict set ::figures $stage "$corner $check pins" [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
    }
  }
}

# Detailed routing
# An ECO's detailed_route can stop with DRT-1231, a pin without an access
# point, on a net that the ECO did not touch. That net's wires are destroyed
# as well and the router runs again.
proc route_detailed {report} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -verbose 1} message]} {
      return
    }
    if {$attempt > 3 || ![regexp {No access point for (\S+)/([^/\s]+) \(} $message -> instance pin]} {
      error $message
    }
    set net [[[ord::get_db_block] findITerm $instance/$pin] getNet]
    puts "eco: DRT-1231 at $instance/$pin, net [$net getName] rerouted"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# ------------------------------------------------------------------------------
# Database, corners and estimates for the nets that change
# ------------------------------------------------------------------------------

puts "eco: [ord::thread_count] threads"

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $source_database
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source [file join $script_dir layer_rc.tcl]
source $::env(FASTROUTE_TCL)

# The flow's layer adjustments hold capacity back for the first routing.
# Here the routed wires themselves fill the grid, and with the adjustments
# on top the incremental router found congestion where the detailed
# router then refused its guides (DRT-0352 in the antenna round of run
# 10). The ECO's few nets get the layers' whole capacity.
set_global_routing_layer_adjustment Metal2-$::env(MAX_ROUTING_LAYER) 0.0

# Estimates for the nets that the repair changes: from an incremental
# global route in the first round. In a second round, on the first one's
# result, the router's routes miss pins on some nets (EST-0026), and
# repair_design stopped there with RSZ-0074 (a route to 2 of a net's 3
# pins), repair_timing with GRT-0703, even with the stored guides cleared.
# That round (IBOC_ECO_ESTIMATE = placement) estimates from placement and
# routes globally only once the repair is done, which leaves routed nets as
# they are and gives guides to the nets without wires.
set estimate [expr {[info exists ::env(IBOC_ECO_ESTIMATE)] ? $::env(IBOC_ECO_ESTIMATE) : "global_routing"}]
if {$estimate ni {global_routing placement}} {
  error "eco: IBOC_ECO_ESTIMATE is $estimate, not global_routing or placement"
}
set incremental [expr {$estimate eq "global_routing"}]
puts "eco: estimates for changed nets from $estimate"
remove_fillers
if {$incremental} {
  global_route -start_incremental
}
estimate_parasitics -$estimate
step_done load

# ------------------------------------------------------------------------------
# Extracted parasitics and constraints
# ------------------------------------------------------------------------------

# The SPEF replaces the estimates of every routed net; nets that the repair
# creates or changes get the estimates above.
read_corner_spef $source_database ${result_root}_input
step_done extract_input

# The SDC takes port budgets from the mean clock arrival, so it is read
# once the parasitics are in. It sources its parts from the repository root.
cd $::env(IBOC_ROOT)
set ::clock_tree_built 1
read_sdc $::env(IBOC_SDC)
set_propagated_clock [all_clocks]

timing_summary before
set cells_before [llength [$block getInsts]]
step_done report_input

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# repair_design
# On the first round's database the router rebuilds a net's route from its
# wires. One such route reached 1 of its net's 2 pins, and repair_design
# stopped there before any change, also after the net's wires were
# destroyed (RSZ-0074, run 28). The pass is then left out. Its repairs are
# to margins (20% of slew and capacitance), the first round ends with none
# over the limits, and the round's summary and signoff's electrical check
# judge what is left.
proc repair_design_unless_stopped {} {
  utl::teeStringBegin
  set failed [catch {repair_design -slew_margin 20 -cap_margin 20} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {RSZ-0074\][^\n]* net '([^']+)'} $output -> name]} {
    error $message
  }
  puts "eco: repair_design stopped at net $name (RSZ-0074); the pass is left out"
}

# Placement and connections before the repair
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  set connected([$net getName]) [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

repair_design_unless_stopped
step_done repair_design

# Setup repair in a round without the global router's grid
# In a placement-estimate round the setup repair's moves stopped openroad
# with signal 11 at the first endpoint that they touched, the flop that
# u_eq.u_eq_bank_0's SRAM drives (run 31): rebuffering and buffer removal
# in GlobalRouter::getPinGridPositions (Resizer::makeBufferedNetGroute),
# and with both left out, resizing in GlobalRouter::addDirtyNet
# (dbInst::swapMaster). In run 29 and in run 31's first layout that round's
# setup repair changed no cell. Such a round repairs no setup; signoff's
# slack check judges its result.
proc repair_setup_unless_placement {incremental} {
  if {$incremental} {
    repair_timing -setup -setup_margin 0.3 -repair_tns 100
  } else {
    puts "eco: no setup repair in a placement-estimate round"
  }
}

# Nets that the repair changes are timed on global-route estimates, and
# after detailed routing the worst path came out about 0.25 ns slower than
# estimated. With a margin of 0.1 ns run 10's ECO ended at -0.461 ns; with
# 0.3 ns and a second round after repair_design, -0.218 ns on the same
# routed database (run 12; the stage's own figures, merged SDC).
repair_setup_unless_placement $incremental
step_done repair_setup

repair_timing -hold -hold_margin 0.05
step_done repair_hold

# Remaining hold misses
# repair_timing -hold can leave a few endpoints (RSZ-0064). Each one with
# room for setup gets a delay cell ahead of its pin, placed at the pin, so
# that it drives that pin alone. Names count on from those of an earlier
# round on the same block.
proc delay_hold_misses {} {
  set block [ord::get_db_block]
  set delay_cell sg13g2_dlygate4sd3_1
  set hold_pins [dict create]
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set pin [$end pin]
    if {![$pin is_top_level_port] && [get_property $pin slack_max] > 1.0} {
      dict set hold_pins [get_full_name $pin] $pin
    }
  }
  set delayed 0
  set index 0
  dict for {name pin} $hold_pins {
    set location [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]
    set location [lmap coordinate $location {expr {$coordinate / double([$block getDbUnitsPerMicron])}}]
    incr index
    while {[$block findInst eco_hold_$index] ne "NULL" || [$block findNet eco_hold_$index] ne "NULL"} {
      incr index
    }
    incr delayed
    insert_buffer -buffer_cell $delay_cell -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins $pin -location $location -buffer_name eco_hold_$index -net_name eco_hold_$index
  }
  puts "eco: $delayed delay cells on remaining hold misses"
}
delay_hold_misses
step_done hold_delay_cells

# repair_design can leave its own buffers above the fanout limit, and the
# timing repair moves loads too, so a second pass follows.
repair_design_unless_stopped
step_done repair_design_again

# The second pass of repair_design resizes and buffers again, which moves
# the setup and hold of the paths that it touches.
repair_setup_unless_placement $incremental
step_done repair_setup_again
repair_timing -hold -hold_margin 0.05
step_done repair_hold_again

# SRAM inputs over their slew limit
# repair_design leaves them: on run 12 a delay cell drove an SRAM's A_DIN[42]
# over 88 fF of wire at 0.753 ns, against the pin's 0.595 ns, and stayed so
# when repair_design ran on the extracted database. Each such pin gets a
# buffer beside it.
proc buffer_macro_slew_pins {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -scenes slow -max_slew -violators -digits 3
  set report [sta::redirect_string_end]
  set pins [dict create]
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $report] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
      continue
    }
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      dict set pins $name $pin
    }
  }
  set buffered 0
  set index 0
  dict for {name pin} $pins {
    set location [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]
    set location [lmap coordinate $location {expr {$coordinate / double([$block getDbUnitsPerMicron])}}]
    incr index
    while {[$block findInst eco_pin_$index] ne "NULL" || [$block findNet eco_pin_$index] ne "NULL"} {
      incr index
    }
    incr buffered
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins $pin -location $location -buffer_name eco_pin_$index -net_name eco_pin_$index
  }
  puts "eco: $buffered buffers at SRAM inputs over their slew limit"
}
buffer_macro_slew_pins
step_done macro_slew_pins

# SRAM outputs near their capacitance limit
# repair_design leaves them too: on run 31's first layout u_eq.u_eq_bank_0's
# A_DOUT[63] drove the wire to its flop, 200 um away, and the diode beside
# that flop, and signoff read 65.41 fF at the slow corner against the pin's
# 64 fF, since its maximum RC is the extraction's capacitance times 1.12.
# Each SRAM output whose capacitance here, with the flow's CAP_MARGIN added,
# is over its limit gets a buffer beside the pin that drives all of the
# net's loads.
proc buffer_macro_cap_pins {} {
  set block [ord::get_db_block]
  set margin [expr {1.0 + $::env(CAP_MARGIN) / 100.0}]
  sta::redirect_string_begin
  report_check_types -scenes slow -max_capacitance -max_count 1000000 -digits 4
  set report [sta::redirect_string_end]
  set pins [dict create]
  set read 0
  foreach {line name limit load} [regexp -all -inline -line {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((?:MET|VIOLATED)\)} $report] {
    incr read
    if {$load * $margin <= $limit} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} {
      continue
    }
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      dict set pins $name $pin
    }
  }
  if {$read == 0} {
    error "eco: no capacitance check read from report_check_types"
  }
  set buffered 0
  set index 0
  dict for {name pin} $pins {
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} {
      continue
    }
    set location [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]
    set location [lmap coordinate $location {expr {$coordinate / double([$block getDbUnitsPerMicron])}}]
    incr index
    while {[$block findInst eco_cap_$index] ne "NULL" || [$block findNet eco_cap_$index] ne "NULL"} {
      incr index
    }
    incr buffered
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_full_name $net] \
      -load_pins $loads -location $location -buffer_name eco_cap_$index -net_name eco_cap_$index
  }
  puts "eco: $buffered buffers at SRAM outputs within CAP_MARGIN of their capacitance limit, of $read pins read"
}
buffer_macro_cap_pins
step_done macro_cap_pins

# The hold round drives whole nets from delay cells, which on run 12 left
# 11 pins over the capacitance limit and 10 over the slew limit at the slow
# corner, most of them at delay cells' pins (hold14550/X: 381 fF against
# 300). A last repair_design mends them and a last hold round follows; the
# hold misses that it leaves get delay cells at their pins, which drive
# nothing else. The path search straight after repair_design crashed
# (signal 11 in sta::Path::vertex); after the hold round it runs.
repair_design_unless_stopped
step_done repair_design_last
repair_timing -hold -hold_margin 0.05
step_done repair_hold_last
delay_hold_misses
step_done hold_delay_cells_last

# SRAM diodes
# The repair puts buffers and delay cells on nets into and out of the SRAMs,
# which moves their loads to new nets without diodes; macro_diodes.tcl adds
# the missing ones, which the legalization below places with the new cells.
source [file join $script_dir macro_diodes.tcl]
set macro_diode_counts [macro_diodes]
step_done macro_diodes

# ------------------------------------------------------------------------------
# Legalization of new and resized cells
# ------------------------------------------------------------------------------

# Only the new and resized cells may move, so the others are locked.
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists placed($name)]} {
    incr added
  } elseif {[lindex $placed($name) 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: $added cells added, $resized resized"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done detailed_placement

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Wires of every net whose pins changed or moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists placed($name)] ||
      $placed($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    dict set moved $name 1
  }
}
# The incremental global router already drops the wires of the nets that
# the repair edits, so most of them have none left here.
set rerouted 0
set unwired 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    incr unwired
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  set touched [expr {![info exists connected($name)] || $connected($name) ne $pins}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets destroyed, $unwired nets without wires"

# The incremental router can leave a little overflow where a legalized
# buffer landed in a crowded spot (GRT-0116 on run 10, 499 new nets); the
# detailed router resolves it, and its markers and signoff's routing and
# drc checks judge the result.
if {$incremental} {
  global_route -end_incremental -allow_congestion -congestion_report_file [file rootname $route_report]_congestion.rpt
} else {
  global_route -allow_congestion -congestion_report_file [file rootname $route_report]_congestion.rpt
}
step_done global_route

route_detailed $route_report
step_done detailed_route

# Antennas
# Rerouted long nets can break the antenna rule again. Diodes go in and the
# router runs again, as often as the flow's detailed routing allows.
# Where the incremental router left overflow, the diodes' routing marks the
# guides congested and the detailed router refuses them (DRT-0352, run 10).
# The guides are then taken once more from an incremental route that allows
# the overflow; if the router still refuses, the round ends and the
# remaining antenna nets stand in the summary for signoff to judge.
# A round that leaves as many antenna nets as the one before ends the
# repair: each round routes the block again (about 15 minutes), and run 14
# spent five of them on the same one or two nets.
set antenna_rounds 0
set antenna_before [check_antennas]
while {$antenna_before > 0 && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  if {[catch {route_detailed $route_report} message]} {
    if {![string match *DRT-0352* $message] && ![string match "*guides are congested*" $message]} {
      error $message
    }
    puts "eco: the detailed router refused congested guides after the diodes; guides routed again"
    if {$incremental} {
      global_route -start_incremental
      global_route -end_incremental -allow_congestion
    } else {
      global_route -allow_congestion
    }
    if {[catch {route_detailed $route_report} message]} {
      puts "eco: antenna round [expr {$antenna_rounds + 1}] not routed: $message"
      incr antenna_rounds
      break
    }
  }
  incr antenna_rounds
  set antenna_after [check_antennas]
  if {$antenna_after >= $antenna_before} {
    puts "eco: antenna round $antenna_rounds left $antenna_after nets, $antenna_before before it; repair ends"
    break
  }
  set antenna_before $antenna_after
}
set antenna_nets [check_antennas]
step_done antennas

if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
set channel [open $route_report]
set route_markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set cells_after [llength [$block getInsts]]

# ------------------------------------------------------------------------------
# Fill, supplies and result
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
set decap_counts {- - -}
if {[info exists ::env(IBOC_ECO_DECAP)] && $::env(IBOC_ECO_DECAP)} {
  source [file join $script_dir decap_fill.tcl]
  set decap_counts [decap_fill ${result_root}_decap.rpt]
  step_done decap
}
check_placement
global_connect

write_db $result_database
write_sdc -no_timestamp $result_root.sdc
step_done write

# ------------------------------------------------------------------------------
# Result on extracted parasitics
# ------------------------------------------------------------------------------

read_corner_spef $result_database $result_root
timing_summary after
step_done report_result

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

puts ""
puts [format "eco: %-34s %10s %10s" figure before after]
dict for {name value} [dict get $figures before] {
  puts [format "eco: %-34s %10s %10s" $name $value [dict get $figures after $name]]
}
puts [format "eco: %-34s %10s %10s" "cells, fill aside" $cells_before $cells_after]
puts [format "eco: %-34s %10s %10s" "router markers" - $route_markers]
lassign $macro_diode_counts diodes_inputs diodes_loads diodes_kept
puts [format "eco: %-34s %10s %10s" "SRAM diodes added, inputs" - $diodes_inputs]
puts [format "eco: %-34s %10s %10s" "SRAM diodes added, loads" - $diodes_loads]
puts [format "eco: %-34s %10s %10s" "SRAM pins already protected" - $diodes_kept]
puts [format "eco: %-34s %10s %10s" "antenna nets" - $antenna_nets]
puts [format "eco: %-34s %10s %10s" "antenna rounds" - $antenna_rounds]
lassign $decap_counts decap_markers decap_kept decap_reverted
puts [format "eco: %-34s %10s %10s" "decap cells kept" - $decap_kept]
puts [format "eco: %-34s %10s %10s" "decap cells back to fill" - $decap_reverted]
puts [format "eco: %-34s %10s %10s" "markers with decap cells" - $decap_markers]
puts ""
set total 0.0
foreach {name seconds} $::step_times {
  set total [expr {$total + $seconds}]
}
puts [format "eco: step %-22s %8.1f s" total $total]
