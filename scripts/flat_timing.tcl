# ==============================================================================
# flat_timing.tcl -- both levels timed flat, one mode and corner
# ==============================================================================

# usage: IBOC_MODE=func IBOC_CORNER=slow IBOC_CORE_OUT=DIR IBOC_CHIP_OUT=DIR \
#          sta -no_init -no_splash -exit scripts/flat_timing.tcl
# Each DIR is a level's signoff output folder; scripts/flat_timing.sh runs
# every mode and corner.

proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

proc must_file {path} {
  if {![file isfile $path]} {
    fail "no file $path"
  }
  return $path
}

foreach name {IBOC_MODE IBOC_CORNER IBOC_CORE_OUT IBOC_CHIP_OUT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(IBOC_MODE)
set corner $::env(IBOC_CORNER)

# ------------------------------------------------------------------------------
# Corner
# ------------------------------------------------------------------------------

# Cells from the flow's platform, SRAMs and pads from the kit, as in the
# flow and the sign-off configurations
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set io $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
switch $corner {
  slow {
    set name slow_1p08V_125C
    set sram_suffix slow_1p08V_125C
    set io_lib $io/sg13g2_io_slow_1p08V_3p0V_125C.lib
  }
  fast {
    set name fast_1p32V_m40C
    set sram_suffix fast_1p32V_m55C
    set io_lib $io/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  }
  default {
    fail "IBOC_CORNER is slow or fast, not $corner"
  }
}
set libs [list $platform/sg13g2_stdcell_$name.lib $io_lib]
foreach size {2048x64 256x64 256x48 256x32} {
  lappend libs $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_suffix.lib
}

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

set core_netlist [must_file $::env(IBOC_CORE_OUT)/layout/final.v]
set chip_netlist [must_file $::env(IBOC_CHIP_OUT)/layout/final.v]
set core_spef [must_file $::env(IBOC_CORE_OUT)/parasitics/$name.spef]
set chip_spef [must_file $::env(IBOC_CHIP_OUT)/parasitics/$name.spef]
set sdc [must_file constraints/iboc_chip.$mode.sdc]

foreach lib $libs {
  read_liberty [must_file $lib]
}
read_verilog $core_netlist
read_verilog $chip_netlist
link_design iboc_chip
if {[llength [get_cells -quiet u_core/*]] == 0} {
  fail "u_core is not linked to the core's netlist"
}

# A flat layout's SPEF may use | as its divider, because its names hold /.
proc read_parasitics {path args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $path
  sta::set_path_divider /
}
read_parasitics $chip_spef
read_parasitics $core_spef -path u_core

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The SDC places port budgets at the mean clock arrival of the built tree.
# A load set once arrivals were asked for is timed wrongly until the
# parasitics are read again, so they are read once more after the SDC.
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $chip_spef
read_parasitics $core_spef -path u_core
report_clock_properties

# Parasitics
# A driver without parasitics is timed as an ideal wire, so any driver with
# a load fails. Tree dummy loads and unread macro outputs drive nothing, and
# a port meets its pad cell and bond pad with no wire, so those pass.
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net in {"" NULL}} continue
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $pins] == 1 && $ports eq ""} continue
  set pads [get_cells -quiet -of_objects $pins -filter "ref_name =~ sg13g2_IOPad* || ref_name =~ bondpad_*"]
  if {$ports ne "" && [llength $pads] == [llength $pins]} continue
  lappend unannotated $name
}
puts "ANNOTATION [llength $unannotated] drivers with loads and no parasitics: [lrange $unannotated 0 9]"

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "SLACK %s %s setup %.3f %.3f hold %.3f %.3f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3

# ------------------------------------------------------------------------------
# fe_clk insertion delay
# ------------------------------------------------------------------------------

# Latest rising arrival from the chip's fe_clk port at each fe_clk register
# of the core, OCV derate included.
if {$mode eq "func"} {
  set latest 0.0
  set latest_pin ""
  set count 0
  foreach pin [get_pins -quiet [all_registers -clock_pins -clock fe_clk]] {
    if {![string match u_core/* [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no arrival at [get_full_name $pin]"
    }
    incr count
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  if {$count == 0} {
    fail "fe_clk reaches no register of u_core"
  }
  puts [format "INSERTION fe_clk %s %.3f %d %s" $corner $latest $count $latest_pin]
}
