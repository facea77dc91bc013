# ==============================================================================
# scan_stitch.tcl -- scan chains stitched by location after global placement
# ==============================================================================

set stitch_start [clock milliseconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set group_count 4
set band_tolerance 0.15
if {[info exists ::env(IBOC_SCAN_REPORT)]} {
  set scan_report $::env(IBOC_SCAN_REPORT)
} else {
  set scan_report [file join $::env(REPORTS_DIR) 3_3_scan_chains.txt]
}

proc scan_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Instance that drives a net, or NULL for a port or an undriven net
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc scan_find {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan_stitch: no instance $name"
  }
  return $inst
}

# A port's net behind its input buffer, if it has one
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

proc scan_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# ------------------------------------------------------------------------------
# Clock sources
# ------------------------------------------------------------------------------

set group_nets {}
set clock_kind {}
for {set group 0} {$group < $group_count} {incr group} {
  set net [[[scan_find $block u_tcu.u_mux_g$group.u_cell] findITerm X] getNet]
  dict set group_nets $group $net
  dict set clock_kind [$net getName] group
}
foreach domain {fe spi} {
  set net [[[scan_find $block u_tcu.u_mux_$domain.u_cell] findITerm X] getNet]
  dict set clock_kind [$net getName] $domain
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Each flop gets its clock kind: group (any group_clk net), fe or spi
# (kept), or inverted (a falling-edge flop behind an inverter on fe or spi).
set flops {}
set counter {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL"} {
    if {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"} {
      error "scan_stitch: [scan_name $inst] ([$master getName]) is a flop without scan"
    }
    continue
  }
  set name [scan_name $inst]
  if {[regexp {^u_tcu\.phase\[[01]\]} $name]} {
    lappend counter $inst
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "scan_stitch: $name has no clock"
  }
  set kind ""
  if {[dict exists $clock_kind [$clock getName]]} {
    set kind [dict get $clock_kind [$clock getName]]
  } else {
    set driver [scan_driver $clock]
    if {$driver ne "NULL" && [string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      set source [[$driver findITerm A] getNet]
      if {[dict exists $clock_kind [$source getName]] && [dict get $clock_kind [$source getName]] ne "group"} {
        set kind inverted
      }
    }
  }
  if {$kind eq ""} {
    error "scan_stitch: $name is clocked by [$clock getName], which is no group, fe_clk or spi_sck clock"
  }
  lassign [scan_centre $inst] x y
  dict set flops $name [dict create inst $inst kind $kind x $x y $y]
}
if {[llength $counter] != 2} {
  error "scan_stitch: [llength $counter] flops of the test clock counter u_tcu.phase found, 2 expected"
}
set flop_count [dict size $flops]

# ------------------------------------------------------------------------------
# Synchronizer stages
# ------------------------------------------------------------------------------

# Each stage1 bit goes with the stage2 bit of the same synchronizer, in that
# order, so that no chain can end on a first stage.
set second_of {}
set sync_stages {}
dict for {name flop} $flops {
  if {![regexp {^(.+\.u_sync_[a-z_]+)\.stage([12])(\[[0-9]+\])?\$} $name -> prefix stage bit]} continue
  dict set sync_stages "$prefix$bit" $stage $name
}
dict for {key stages} $sync_stages {
  if {![dict exists $stages 1] || ![dict exists $stages 2]} {
    error "scan_stitch: synchronizer $key lacks a stage: $stages"
  }
  set first [dict get $stages 1]
  set second [dict get $stages 2]
  set q_net [[[dict get $flops $first inst] findITerm Q] getNet]
  if {$q_net eq "NULL" || $q_net ne [[[dict get $flops $second inst] findITerm D] getNet]} {
    error "scan_stitch: $first does not feed $second"
  }
  dict set second_of $first $second
}
set pair_seconds [dict values $second_of]

# ------------------------------------------------------------------------------
# Bands
# ------------------------------------------------------------------------------

# Flops north to south, ties by x and name
set order {}
dict for {name flop} $flops {
  lappend order [list $name [dict get $flop x] [dict get $flop y]]
}
set order [lsort -integer -decreasing -index 2 [lsort -integer -index 1 [lsort -index 0 $order]]]
set ys [lmap record $order {lindex $record 2}]

# Lowest fe_clk or spi_sck flop, which group 0 must take
set domain_floor [$core yMax]
dict for {name flop} $flops {
  if {[dict get $flop kind] ne "group"} {
    set domain_floor [expr {min($domain_floor, [dict get $flop y])}]
  }
}

# Pair spans, which no boundary may cut
set spans {}
dict for {first second} $second_of {
  set y1 [dict get $flops $first y]
  set y2 [dict get $flops $second y]
  lappend spans [list [expr {max($y1, $y2)}] [expr {min($y1, $y2)}]]
}

# A boundary lies between two flops at different heights. Within 5% of its
# target count, the level with the fewest flops within three rows of it is
# taken, so that few flops sit where legalization could carry them across.
set margin [expr {3 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set cuts {0}
set quarter [expr {double($flop_count) / $group_count}]
for {set band 1} {$band < $group_count} {incr band} {
  set previous [lindex $cuts end]
  set target [expr {$previous + double($flop_count - $previous) / ($group_count - $band + 1)}]
  set candidates {}
  for {set i [expr {$previous + 1}]} {$i < $flop_count} {incr i} {
    set above [lindex $ys [expr {$i - 1}]]
    set below [lindex $ys $i]
    if {$above == $below} continue
    set level [expr {($above + $below) / 2.0}]
    if {$band == 1 && $level >= $domain_floor} continue
    set cut 0
    foreach span $spans {
      if {[lindex $span 0] > $level && [lindex $span 1] < $level} {
        set cut 1
        break
      }
    }
    if {$cut} continue
    lappend candidates [list $i [expr {abs($i - $target)}] $level]
  }
  if {[llength $candidates] == 0} {
    error "scan_stitch: no place for the boundary above band $band"
  }
  set nearest [lindex [lsort -real -index 1 $candidates] 0 1]
  set close {}
  foreach candidate $candidates {
    lassign $candidate i distance level
    if {$distance > $nearest + 0.05 * $quarter} continue
    set crowd 0
    for {set j [expr {$i - 1}]} {$j >= 0 && [lindex $ys $j] < $level + $margin} {incr j -1} {
      incr crowd
    }
    for {set j $i} {$j < $flop_count && [lindex $ys $j] > $level - $margin} {incr j} {
      incr crowd
    }
    lappend close [list $i $distance $crowd]
  }
  lappend cuts [lindex [lsort -integer -index 2 [lsort -real -index 1 $close]] 0 0]
}
lappend cuts $flop_count

set band_top [list [$core yMax]]
for {set band 1} {$band < $group_count} {incr band} {
  set i [lindex $cuts $band]
  lappend band_top [expr {([lindex $ys [expr {$i - 1}]] + [lindex $ys $i]) / 2}]
}
lappend band_top [$core yMin]

set band_of {}
for {set band 0} {$band < $group_count} {incr band} {
  set size [expr {[lindex $cuts [expr {$band + 1}]] - [lindex $cuts $band]}]
  if {abs($size - $quarter) > $band_tolerance * $quarter} {
    error [format "scan_stitch: band %d holds %d flops, outside %.0f +- %.0f%%" $band $size $quarter [expr {100 * $band_tolerance}]]
  }
  foreach record [lrange $order [lindex $cuts $band] [expr {[lindex $cuts [expr {$band + 1}]] - 1}]] {
    dict set band_of [lindex $record 0] $band
  }
}
dict for {name flop} $flops {
  if {[dict get $flop kind] ne "group" && [dict get $band_of $name] != 0} {
    error "scan_stitch: $name of the [dict get $flop kind] domain lies in band [dict get $band_of $name], not in band 0"
  }
}
dict for {first second} $second_of {
  if {[dict get $band_of $first] != [dict get $band_of $second]} {
    error "scan_stitch: synchronizer stages $first and $second lie in different bands"
  }
}

# Legalization moves cells by a row or two, which would carry flops near a
# boundary into the next band. Flops within three rows of a boundary are moved
# three rows inside their own band first.
set nudged 0
dict for {name flop} $flops {
  set band [dict get $band_of $name]
  set top [lindex $band_top $band]
  set bottom [lindex $band_top [expr {$band + 1}]]
  set y [dict get $flop y]
  set target $y
  if {$band > 0 && $y > $top - $margin} {
    set target [expr {$top - $margin}]
  }
  if {$band < $group_count - 1 && $y < $bottom + $margin} {
    set target [expr {$bottom + $margin}]
  }
  if {$target != $y} {
    set inst [dict get $flop inst]
    lassign [$inst getLocation] x_origin y_origin
    $inst setLocation $x_origin [expr {$y_origin + $target - $y}]
    dict set flops $name y $target
    incr nudged
  }
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Each band gives two chains: the northern half of its flops (in the order
# above) to chain 2g, the rest to chain 2g+1. A synchronizer's second stage
# travels with its first stage. In a chain, falling-edge flops come first,
# then vertical strips from west to east, alternately north to south and
# south to north. The strip width balances strip length against the steps
# between flops in a strip.
set core_width [expr {[$core xMax] - [$core xMin]}]
set chains {}
for {set band 0} {$band < $group_count} {incr band} {
  set units {}
  foreach record [lrange $order [lindex $cuts $band] [expr {[lindex $cuts [expr {$band + 1}]] - 1}]] {
    set name [lindex $record 0]
    if {$name in $pair_seconds} continue
    lappend units $name
  }
  set size [expr {[lindex $cuts [expr {$band + 1}]] - [lindex $cuts $band]}]
  set halves {{} {}}
  set count 0
  foreach name $units {
    set half [expr {$count < $size / 2 ? 0 : 1}]
    lset halves $half [concat [lindex $halves $half] [list $name]]
    incr count [expr {[dict exists $second_of $name] ? 2 : 1}]
  }

  foreach half {0 1} {
    set chain [expr {2 * $band + $half}]
    set heads {}
    set body {}
    set y_max [$core yMin]
    set y_min [$core yMax]
    foreach name [lindex $halves $half] {
      if {[dict get $flops $name kind] eq "inverted"} {
        lappend heads $name
        continue
      }
      lappend body $name
      set y_max [expr {max($y_max, [dict get $flops $name y])}]
      set y_min [expr {min($y_min, [dict get $flops $name y])}]
    }
    set height [expr {max($y_max - $y_min, [[[lindex [$block getRows] 0] getSite] getHeight])}]
    set strip [expr {max(10 * $dbu, int(sqrt(3.0 * $core_width * $height / max(1, [llength $body]))))}]
    set keyed {}
    foreach name $body {
      set x [dict get $flops $name x]
      set y [dict get $flops $name y]
      set column [expr {($x - [$core xMin]) / $strip}]
      lappend keyed [list $name $column [expr {$column % 2 == 0 ? -$y : $y}] $x]
    }
    set keyed [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 [lsort -index 0 $keyed]]]]
    set members {}
    foreach name [concat [lsort $heads] [lmap record $keyed {lindex $record 0}]] {
      lappend members $name
      if {[dict exists $second_of $name]} {
        lappend members [dict get $second_of $name]
      }
    }
    dict set chains $chain [dict create band $band members $members strip $strip]
  }
}

set chained 0
dict for {chain record} $chains {
  incr chained [llength [dict get $record members]]
}
if {$chained != $flop_count} {
  error "scan_stitch: $chained flops in chains, $flop_count scan flops outside the counter"
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

set scan_enable [scan_port_net $block scan_en]

# Test clock counter
# Its two flops stay out of the chains, with scan enable and data tied low.
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set counter_tie [odb::dbInst_create $block $tie_master u_tcu.u_phase_scan_tie]
set counter_net [odb::dbNet_create $block u_tcu.phase_scan_tie]
[$counter_tie findITerm L_LO] connect $counter_net
$counter_tie setLocation {*}[[lindex $counter 0] getLocation]
$counter_tie setPlacementStatus PLACED
foreach inst $counter {
  scan_connect $inst SCE $counter_net
  scan_connect $inst SCD $counter_net
}

set total_wire 0
set summary {}
dict for {chain record} $chains {
  set band [dict get $record band]
  set members [dict get $record members]
  set scan_in [scan_port_net $block "fe_data\[$chain\]"]
  set out_mux [scan_find $block u_tcu.u_scan_mux_$chain.u_cell]

  # Scan data, clock and enable
  set previous_net $scan_in
  set buffer [scan_driver $scan_in]
  if {$buffer ne "NULL"} {
    set previous_point [scan_centre $buffer]
  }
  if {![info exists previous_point]} {
    set previous_point [list [$core xMin] [lindex [scan_centre [dict get $flops [lindex $members 0] inst]] 1]]
  }
  set wire 0
  set position 0
  foreach name $members {
    set inst [dict get $flops $name inst]
    scan_connect $inst SCD $previous_net
    scan_connect $inst SCE $scan_enable
    if {[dict get $flops $name kind] eq "group"} {
      scan_connect $inst CLK [dict get $group_nets $band]
    }
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
      set q_net [odb::dbNet_create $block scan_chain${chain}_q$position]
      [$inst findITerm Q] connect $q_net
    }
    set point [scan_centre $inst]
    incr wire [expr {abs([lindex $point 0] - [lindex $previous_point 0]) + abs([lindex $point 1] - [lindex $previous_point 1])}]
    set previous_point $point
    set previous_net $q_net
    incr position
  }

  # Scan output in place of the tie cell
  set a1 [$out_mux findITerm A1]
  set tie_net [$a1 getNet]
  set tie NULL
  if {$tie_net ne "NULL"} {
    set tie [scan_driver $tie_net]
  }
  if {$tie eq "NULL" || [[$tie getMaster] getName] ne "sg13g2_tielo"} {
    error "scan_stitch: A1 of u_tcu.u_scan_mux_$chain is not tied low"
  }
  $a1 disconnect
  $a1 connect $previous_net
  odb::dbInst_destroy $tie
  if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
  set point [scan_centre $out_mux]
  incr wire [expr {abs([lindex $point 0] - [lindex $previous_point 0]) + abs([lindex $point 1] - [lindex $previous_point 1])}]
  unset previous_point
  incr total_wire $wire
  dict set chains $chain wire $wire
}

# ------------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------------

# Each SRAM on a group clock takes the group of the band that holds its
# clock pin, as the flops do, so that it shares a tree with the registers
# beside it. The RTL's group for a unit can lie across the die: an SRAM in
# the north band clocked by the south band's tree arrived 1.55 ns after its
# read registers (run 8, slow corner). In func every group carries
# clk_core, and in shift and capture every SRAM is idle.
proc scan_band_of_y {y band_top} {
  for {set band 0} {$band < [llength $band_top] - 1} {incr band} {
    if {$y <= [lindex $band_top $band] && $y >= [lindex $band_top [expr {$band + 1}]]} {
      return $band
    }
  }
  error "scan_stitch: height $y lies in no band"
}
set group_net_list [dict values $group_nets]
set sram_bands {}
set sram_moved 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm A_CLK]
  if {$iterm eq "NULL"} {
    error "scan_stitch: SRAM [scan_name $inst] has no A_CLK pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [lsearch -exact $group_net_list $net] < 0} {
    error "scan_stitch: SRAM [scan_name $inst] is clocked by [expr {$net eq "NULL" ? "nothing" : [$net getName]}], no group clock"
  }
  set box [$iterm getBBox]
  set band [scan_band_of_y [expr {([$box yMin] + [$box yMax]) / 2}] $band_top]
  if {$net ne [dict get $group_nets $band]} {
    scan_connect $inst A_CLK [dict get $group_nets $band]
    incr sram_moved
  }
  dict set sram_bands [scan_name $inst] $band
}
if {[dict size $sram_bands] == 0} {
  error "scan_stitch: no SRAM found"
}

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

# Each chain is walked back from its output mux through the scan data pins
# and must give the planned order, on its group's clock and on scan_en.
dict for {chain record} $chains {
  set band [dict get $record band]
  set traced {}
  set net [[[scan_find $block u_tcu.u_scan_mux_$chain.u_cell] findITerm A1] getNet]
  set scan_in [scan_port_net $block "fe_data\[$chain\]"]
  while {$net ne $scan_in} {
    set driver [scan_driver $net]
    if {$driver eq "NULL" || [[$driver getMaster] findMTerm SCD] eq "NULL" || [llength $traced] > $flop_count} {
      error "scan_stitch: chain $chain breaks at net [$net getName]"
    }
    set traced [linsert $traced 0 [scan_name $driver]]
    set net [[$driver findITerm SCD] getNet]
  }
  if {$traced ne [dict get $record members]} {
    error "scan_stitch: chain $chain traces to another order than planned"
  }
  foreach name $traced {
    set inst [dict get $flops $name inst]
    if {[[$inst findITerm SCE] getNet] ne $scan_enable} {
      error "scan_stitch: $name is not enabled by scan_en"
    }
    if {[dict get $flops $name kind] eq "group" && [[$inst findITerm CLK] getNet] ne [dict get $group_nets $band]} {
      error "scan_stitch: $name is not on the clock of group $band"
    }
  }
}

dict for {name band} $sram_bands {
  if {[[[scan_find $block $name] findITerm A_CLK] getNet] ne [dict get $group_nets $band]} {
    error "scan_stitch: SRAM $name is not on the clock of group $band"
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set seconds [expr {([clock milliseconds] - $stitch_start) / 1000.0}]
set um [expr {double($dbu)}]
set lines {}
lappend lines "Scan chains of [$block getName], stitched after global placement"
lappend lines ""
lappend lines [format "%-6s %-6s %-20s %-7s %-12s %-s" chain group "band y (um)" length "wire (um)" "first flop, last flop"]
dict for {chain record} $chains {
  set band [dict get $record band]
  set members [dict get $record members]
  set range [format "%.1f-%.1f" [expr {[lindex $band_top [expr {$band + 1}]] / $um}] [expr {[lindex $band_top $band] / $um}]]
  lappend lines [format "%-6d %-6d %-20s %-7d %-12.0f %s, %s" $chain $band $range [llength $members] \
    [expr {[dict get $record wire] / $um}] [lindex $members 0] [lindex $members end]]
}
lappend lines ""
lappend lines [format "flops %d in chains, %d counter flops outside, bands of %s flops, %d moved off a boundary, wire %.0f um, %.1f s" \
  $flop_count [llength $counter] [join [lmap band {0 1 2 3} {expr {[lindex $cuts [expr {$band + 1}]] - [lindex $cuts $band]}}] /] \
  $nudged [expr {$total_wire / $um}] $seconds]
lappend lines [format "SRAMs by band: %s; %d of %d moved to another group clock" \
  [join [lmap band {0 1 2 3} {llength [lsearch -all -exact [dict values $sram_bands] $band]}] /] \
  $sram_moved [dict size $sram_bands]]
foreach line $lines {
  puts "scan_stitch: $line"
}

# Chain order, scan input first
dict for {chain record} $chains {
  lappend lines ""
  lappend lines "chain $chain"
  foreach name [dict get $record members] {
    lappend lines "  $name"
  }
}
file mkdir [file dirname $scan_report]
set channel [open $scan_report w]
puts $channel [join $lines \n]
close $channel
puts "scan_stitch: chain report in $scan_report"
