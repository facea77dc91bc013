# ==============================================================================
# flow_checks.tcl -- constraints, macros and supplies of a placed iboc_core
# ==============================================================================

# Writes one report per mode; flow-ci reads it and this run's log, and
# fails on any FAIL line, on any STA warning, or on a report that is missing.
set report_file $::env(IBOC_CHECK_REPORT)
set report [open $report_file w]
set mode $::env(IBOC_CHECK_MODE)

proc verdict {report name problems} {
  if {[llength $problems] == 0} {
    puts $report "PASS $name"
  } else {
    puts $report "FAIL $name"
    foreach problem [lrange $problems 0 19] {
      puts $report "     $problem"
    }
    if {[llength $problems] > 20} {
      puts $report "     and [expr {[llength $problems] - 20}] more"
    }
  }
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IBOC_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A query that matches nothing stops the SDC (its own checks) or warns
# (OpenSTA's), and flow-ci fails on either.
set sdc_read [expr {![catch {read_sdc constraints/iboc_core.$mode.sdc} message]}]
verdict $report "constraints read ($mode)" [expr {$sdc_read ? {} : [list $message]}]

if {!$sdc_read} {
  verdict $report "check_setup ($mode)" [list "not run, the constraints were not read"]
} else {
  # check_setup, with the forwarded clock's own port left out: sb_clk carries
  # a generated clock, so it is no data endpoint and has no output delay.
  set setup_file [file rootname $report_file].check_setup.txt
  check_setup -verbose > $setup_file
  set forwarded {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        lappend forwarded [get_full_name $source]
      }
    }
  }
  # Scan inputs that chain stitching has not reached yet have no net; they
  # are counted apart, and any other endpoint without a check fails.
  set floating {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {SCD SCE} && [$iterm getNet] eq "NULL"} {
        dict set floating "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]" 1
      }
    }
  }
  set problems {}
  set unstitched 0
  set stream [open $setup_file]
  set heading ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      continue
    }
    set object [string trim $line]
    if {$object eq "" || $heading eq ""} {
      continue
    }
    if {[regexp {output port missing set_output_delay|unconstrained endpoint} $heading] && $object in $forwarded} {
      continue
    }
    # The flow's SDC holds both clock families, so a muxed register is
    # clocked by one of each there by design.
    if {$mode eq "flow" && [regexp {with multiple clocks} $heading]} {
      continue
    }
    if {[regexp {unconstrained endpoint} $heading] && [dict exists $floating $object]} {
      incr unstitched
      continue
    }
    lappend problems "$heading $object"
  }
  close $stream
  verdict $report "check_setup ($mode)" $problems
  puts $report "     $unstitched scan pins not stitched yet"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set problems {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend problems "$name in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
    lappend problems "$name is off the 0.005 um manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {min($x1, [$box xMax]) > max($x0, [$box xMin]) && min($y1, [$box yMax]) > max($y0, [$box yMin])} {
      lappend problems "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 13} {
  lappend problems "[llength $boxes] macros, 13 expected"
}
verdict $report "macro placement" $problems

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    lappend problems "$net_name has no block pins"
    continue
  }
  if {[catch {check_power_grid -net $net_name -floorplanning} message] || $message == 0} {
    lappend problems "$net_name fails check_power_grid: $message"
  }
}
verdict $report "supply connections" $problems

close $report
