# ==============================================================================
# eco_timing.tcl -- timing of a routed iboc_core on its corner SPEF
# ==============================================================================

# Run from the repository root in openroad with IBOC_ODB, IBOC_MODE,
# IBOC_CORNER (slow or fast), IBOC_LIBS (that corner's Liberty) and
# IBOC_SPEF (that corner's parasitics from extract_corners.tcl) set. One
# corner per session, as at sign-off: with two, a divided clock takes the
# slow corner's latency at the fast one too.
foreach lib $::env(IBOC_LIBS) {
  read_liberty $lib
}
read_db $::env(IBOC_ODB)

# Parasitics ahead of the SDC, whose port budgets follow the clock arrival
read_spef $::env(IBOC_SPEF)

# Every routed net must be annotated, or the SPEF is from another database
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [lrange [split [sta::redirect_string_end] \n] 1 end]
set missing {}
foreach name $unannotated {
  set pin [get_pins -quiet [string trim $name]]
  if {$pin eq ""} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 1} {
    lappend missing [$net getName]
  }
}
if {[llength $missing] > 0} {
  error "eco_timing: [llength $missing] routed nets without parasitics in $::env(IBOC_SPEF), first [lindex $missing 0]"
}

# Constraints of the mode
set ::clock_tree_built 1
read_sdc constraints/iboc_core.$::env(IBOC_MODE).sdc
set_propagated_clock [all_clocks]

# Summary
set label "eco_timing: $::env(IBOC_MODE) $::env(IBOC_CORNER)"
foreach {check side} {setup max hold min} {
  set worst [dict create]
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [$end pin]]
    if {![dict exists $worst $pin] || [$end slack] < [dict get $worst $pin]} {
      dict set worst $pin [$end slack]
    }
  }
  set total 0.0
  foreach slack [dict values $worst] {
    set total [expr {$total + $slack}]
  }
  puts [format "%s %s WNS %.3f ns TNS %.3f ns failing %d" $label $check \
    [expr {[sta::worst_slack_cmd $side] * 1e9}] [expr {$total * 1e9}] [dict size $worst]]
}
foreach check {max_slew max_capacitance max_fanout} {
  sta::redirect_string_begin
  report_check_types -$check -violators
  puts "$label $check [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]] pins"
}

# Details
report_checks -path_delay max -group_path_count 20 -format end -digits 3
report_checks -path_delay min -group_path_count 20 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 3
