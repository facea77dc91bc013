# ==============================================================================
# handoff_check.tcl -- one level's netlist, SPEF and SDC read back
# ==============================================================================

# usage: IBOC_HANDOFF_TOP=NAME IBOC_HANDOFF_LIBS="..." IBOC_HANDOFF_NETLIST=NAME.v \
#          [IBOC_HANDOFF_SPEF=NAME_slow.spef] [IBOC_HANDOFF_SDC=NAME.func.sdc] \
#          sta -no_init -exit scripts/handoff_check.tcl
# Prints a READBACK line, FAIL on any warning while a view is read.

set top $::env(IBOC_HANDOFF_TOP)
set netlist $::env(IBOC_HANDOFF_NETLIST)
set spef [expr {[info exists ::env(IBOC_HANDOFF_SPEF)] ? $::env(IBOC_HANDOFF_SPEF) : ""}]
set sdc [expr {[info exists ::env(IBOC_HANDOFF_SDC)] ? $::env(IBOC_HANDOFF_SDC) : ""}]

proc fail {message} {
  puts "READBACK FAIL: $message"
  exit 1
}

# Runs a read and fails on any warning it prints. The kit's Liberty gives
# no supply pins, so a supply netlist may name them.
proc read_clean {file command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fail "reading [file tail $file]: $message"
  }
  set warnings {}
  foreach line [split $text "\n"] {
    if {![regexp {^(Warning|Error)} $line]} continue
    if {[string match *.pg.v $file] && [regexp {port (VDD|VSS|vdd|vss|iovdd|iovss|VDD!|VDDARRAY!|VSS!) not found} $line]} continue
    lappend warnings $line
  }
  if {[llength $warnings] > 0} {
    fail "[llength $warnings] warnings reading [file tail $file], first: [lindex $warnings 0]"
  }
}

foreach path [concat $::env(IBOC_HANDOFF_LIBS) $netlist $spef $sdc] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

foreach lib $::env(IBOC_HANDOFF_LIBS) {
  read_liberty $lib
}
read_clean $netlist {
  read_verilog $netlist
  link_design $top
}
if {[get_cells -quiet *] eq ""} {
  fail "$top does not link"
}
set cells [llength [get_cells *]]
set ports [llength [get_ports *]]
if {$cells == 0 || $ports == 0} {
  fail "$top has $cells cells and $ports ports"
}
set summary "[file tail $netlist]: $cells cells, $ports ports"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A driver without parasitics would be timed as an ideal wire. A net with
# one pin and no port drives nothing, and a port meets its pad cell with no
# wire, so those need none.
if {$spef ne ""} {
  read_clean $spef {
    read_spef $spef
  }
  sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    set net [expr {$driver ne "" ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
    if {$net in {"" NULL}} continue
    set pins [get_pins -quiet -of_objects $net]
    set net_ports [get_ports -quiet -of_objects $net]
    if {[llength $pins] == 1 && $net_ports eq ""} continue
    set pads [get_cells -quiet -of_objects $pins -filter "ref_name =~ sg13g2_IOPad*"]
    if {$net_ports ne "" && [llength $pads] == [llength $pins]} continue
    lappend unannotated $name
  }
  if {[llength $unannotated] > 0} {
    fail "[llength $unannotated] drivers with loads and no parasitics in $spef: [lrange $unannotated 0 4]"
  }
  append summary ", [file tail $spef]: [llength [get_nets *]] nets"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# check_setup findings are counted, not judged, because the project's SDC
# gives the same ones. The timing figures are compared with those of the
# session that wrote the SDC.
if {$sdc ne ""} {
  read_clean $sdc {
    read_sdc $sdc
  }
  sta::with_output_to_variable problems {
    check_setup -verbose
  }
  set findings 0
  foreach line [split $problems "\n"] {
    if {[regexp {^Warning: There (?:is|are) (\d+)} $line -> count]} {
      incr findings $count
    }
    if {$line ne ""} {
      puts "check_setup: $line"
    }
  }
  set clocks [llength [all_clocks]]
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set endpoints [sta::endpoint_count]
  if {$clocks == 0 || $endpoints == 0} {
    fail "$sdc gives $clocks clocks and $endpoints endpoints"
  }
  puts [format "TIMING %d %.4f %.4f" $endpoints $setup $hold]
  append summary [format ", %s: %d clocks, %d endpoints, %d check_setup findings, setup %.3f ns, hold %.3f ns" \
    [file tail $sdc] $clocks $endpoints $findings $setup $hold]
}

puts "READBACK PASS: $summary"
