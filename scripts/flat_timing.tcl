# ==============================================================================
# flat_timing.tcl -- both levels timed flat, one mode and corner
# ==============================================================================

# usage: IBOC_MODE=func IBOC_CORNER=slow IBOC_CORE_OUT=DIR IBOC_CHIP_OUT=DIR \
#          sta -no_init -no_splash -exit scripts/flat_timing.tcl
# Each DIR is a level's signoff output folder; scripts/flat_timing.sh runs
# every mode and corner. IBOC_MODE=scan_enable times the scan_en window,
# which IBOC_SCAN_ENABLE_WINDOW ("EARLIEST LATEST" in ns) can replace.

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
if {[info exists ::env(IBOC_SCAN_ENABLE_WINDOW)]} {
  set scan_enable_window $::env(IBOC_SCAN_ENABLE_WINDOW)
}
source $sdc
if {[info exists ::env(IBOC_FLAT_EXTRA_SDC)] && $::env(IBOC_FLAT_EXTRA_SDC) ne ""} {
  source [must_file $::env(IBOC_FLAT_EXTRA_SDC)]
}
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

# ------------------------------------------------------------------------------
# scan_en window
# ------------------------------------------------------------------------------

# Worst slack from scan_en at each group clock edge. Every scan flop must be
# reached, and only from the pin's copy of test_clk. The test clock counter
# is built of scan cells whose SCE is tied low.
if {$mode eq "scan_enable"} {
  set scan_enable_pins {}
  set tied 0
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdf*"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] ne "SCE"} continue
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $drivers] == 1 && [get_property [get_cells -of_objects $drivers] ref_name] eq "sg13g2_tielo"} {
        incr tied
        continue
      }
      dict set scan_enable_pins [get_full_name $pin] 1
    }
  }
  if {[dict size $scan_enable_pins] == 0} {
    fail "no scan flops"
  }

  foreach side {max min} {
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side \
                -group_path_count 100000 -endpoint_path_count 1]
    set reached 0
    set worst($side) ""
    set groups {}
    foreach end $ends {
      set launch [get_full_name [get_property $end startpoint_clock]]
      if {$launch ne "test_clk_pin"} {
        fail "scan_en launched by $launch"
      }
      set pin [get_full_name [get_property $end endpoint]]
      if {[dict exists $scan_enable_pins $pin]} {
        incr reached
      }
      set slack [get_property $end slack]
      set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
      set key "[get_full_name [get_property $end endpoint_clock]] $edge"
      if {![dict exists $groups $key]} {
        dict set groups $key [list $slack $pin 0 0]
      }
      lassign [dict get $groups $key] least least_pin count failing
      if {$slack < $least} {
        set least $slack
        set least_pin $pin
      }
      dict set groups $key [list $least $least_pin [incr count] [expr {$failing + ($slack < 0)}]]
      if {$worst($side) eq "" || $slack < $worst($side)} {
        set worst($side) $slack
      }
    }
    foreach key [lsort [dict keys $groups]] {
      lassign [dict get $groups $key] least least_pin count failing
      puts [format "SCAN_EN_EDGE %s %s %-12s %9.3f %5d endpoints %5d failing  %s" \
              $corner $side $key $least $count $failing $least_pin]
    }
    if {$reached != [dict size $scan_enable_pins]} {
      fail "scan_en reaches $reached of [dict size $scan_enable_pins] scan enable pins ($side)"
    }
  }
  puts [format "SCAN_EN %s window %s %s setup %.3f hold %.3f scan flops %d, %d tied off" $corner \
          $scan_enable_earliest $scan_enable_latest $worst(max) $worst(min) [dict size $scan_enable_pins] $tied]
  foreach side {max min} {
    report_checks -from [get_ports scan_en] -path_delay $side -format full_clock_expanded -digits 3
  }
  foreach group {0 1 2 3} {
    report_checks -from [get_ports scan_en] -to [get_clocks tck_g$group] -path_delay min -format full_clock_expanded -digits 3
  }
}
