# ==============================================================================
# check_hold_buffers.tcl -- hold repair area against cell area
# ==============================================================================

# usage: IBOC_CORE_ODB=CORE.odb openroad -no_init -exit scripts/check_hold_buffers.tcl

set limit_pct 10.0

proc fail {message} {
  puts "HOLD BUFFERS FAIL: $message"
  exit 1
}

if {![info exists ::env(IBOC_CORE_ODB)]} {
  fail "IBOC_CORE_ODB is not set"
}
set path $::env(IBOC_CORE_ODB)
if {![file isfile $path]} {
  fail "no database $path"
}
read_db $path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Areas
# OpenROAD's hold repair names each cell that it inserts hold1, hold2 and so
# on, and marks it as a timing cell. The delay chains on the soft-bit paths
# (sb_hold_*, post_cts.tcl) and the delay cells that an ECO puts ahead of
# single pins (eco_hold_*, eco_delay_*) are hold cells too. Fill and decap (CORE
# SPACER) and the macros are no standard-cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set named [regexp {^(hold[0-9]+|sb_hold_.*|eco_(hold|delay)_.*)$} [$inst getName]]
  set repair [expr {[$inst getSourceType] eq "TIMING"}]
  if {$named && !$repair} {
    fail "[$inst getName] has a hold cell's name but was not inserted by repair"
  }
  if {!$named && $repair && [string match sg13g2_dly* [$master getName]]} {
    fail "repair inserted the delay cell [$inst getName] under a name that this script does not count"
  }
  if {$named} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}
if {$cell_area == 0.0} {
  fail "$path has no standard cells"
}

# Verdict
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%d hold cells, %.0f um2 of %.0f um2 cell area in %s" $hold_count $hold_area $cell_area $path]
dict for {name count} $hold_masters {
  puts [format "  %-24s %d" $name $count]
}
set line [format "%.2f%% of cell area, limit %.1f%%" $share $limit_pct]
if {$share >= $limit_pct} {
  fail $line
}
puts "HOLD BUFFERS PASS: $line"
