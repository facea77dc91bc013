# ==============================================================================
# write_views.tcl -- one abstract view of iboc_core per session
# ==============================================================================

# IBOC_VIEW is lef or a corner (slow, typ, fast). Each corner and mode runs
# in a session of its own: with several corners loaded, write_timing_model gives
# every view the slow corner's clock-to-output, which hides hold at the chip.

set view $::env(IBOC_VIEW)
set out $::env(IBOC_VIEW_OUT)

read_db $::env(IBOC_VIEW_ODB)

# ------------------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------------------

# write_abstract_lef gives no antenna values, so the chip's check_antennas
# would see nothing behind the block's pins. Each signal pin gets the gate
# and diffusion areas of the cell pins on its net inside the block, as the
# cells' own LEFs give them.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out.abstract

  # Antenna areas of the cell pins, largest over the layers
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    set file [open $lef]
    set macro ""
    set pin ""
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      } elseif {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
        set key $macro/$pin/$kind
        if {![info exists antenna($key)] || $area > $antenna($key)} {
          set antenna($key) $area
        }
      }
    }
    close $file
  }

  # Sums over each port's net
  set block [ord::get_db_block]
  set found 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set gate 0.0
    set diff 0.0
    foreach iterm [[$bterm getNet] getITerms] {
      set key [[$iterm getInst] getMaster]
      set key "[$key getName]/[[$iterm getMTerm] getName]"
      if {[info exists antenna($key/GATE)]} {
        set gate [expr {$gate + $antenna($key/GATE)}]
      }
      if {[info exists antenna($key/DIFF)]} {
        set diff [expr {$diff + $antenna($key/DIFF)}]
      }
    }
    set areas([$bterm getName]) [list $gate $diff]
    if {$gate > 0 || $diff > 0} {
      incr found
    }
  }
  if {$found == 0} {
    error "write_views: no antenna area found on any port"
  }

  # The abstract with the areas after each signal pin's USE line
  set input [open $out.abstract]
  set output [open $out w]
  set pin ""
  while {[gets $input line] >= 0} {
    puts $output $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*USE SIGNAL} $line] && [info exists areas($pin)]} {
      lassign $areas($pin) gate diff
      if {$gate > 0} {
        puts $output [format "    ANTENNAGATEAREA %.4f ;" $gate]
      }
      if {$diff > 0} {
        puts $output [format "    ANTENNADIFFAREA %.4f ;" $diff]
      }
    }
  }
  close $input
  close $output
  file delete $out.abstract
  puts "write_views: antenna areas on $found of [array size areas] signal ports"
  exit
}

# ------------------------------------------------------------------------------
# Liberty of one corner in one mode
# ------------------------------------------------------------------------------

# IBOC_VIEW_MODE names the sign-off mode (func, shift, capture) whose own
# SDC the model is written from. A model written from the flow's merged SDC
# mixes the modes: it gave fe_data[0] a setup arc against the falling edge of
# spi_sck (the head of chain 0) and no arc against test_clk. The chip reads
# one view per corner, joined from the three models by merge_views.py.
set mode $::env(IBOC_VIEW_MODE)
if {$mode ni {func shift capture}} {
  error "write_views: unknown mode $mode"
}

array set corner_libs [list \
  slow $::env(SLOW_LIB_FILES) \
  typ  $::env(TYP_LIB_FILES) \
  fast $::env(FAST_LIB_FILES)]
if {![info exists corner_libs($view)]} {
  error "write_views: unknown view $view"
}
foreach lib $corner_libs($view) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# A database with a clock tree is timed with propagated clocks, and the
# port budgets count from the clock arrival at the registers.
set tree_built [expr {[llength [get_nets -quiet -hierarchical clknet_*]] > 0}]
set ::clock_tree_built $tree_built

# The mode's SDC without set_driving_cell: write_timing_model would count
# the driving cell into every arc from an input, including the clock ports.
rename ::sta::set_driving_cell ::sta::iboc_views_set_driving_cell
proc ::sta::set_driving_cell {args} {}
catch {rename ::set_driving_cell {}}
proc ::set_driving_cell {args} {}
cd $::env(IBOC_ROOT)
read_sdc constraints/iboc_core.$mode.sdc
if {[info exists ::env(IBOC_VIEW_EXTRA_SDC)] && $::env(IBOC_VIEW_EXTRA_SDC) ne ""} {
  read_sdc $::env(IBOC_VIEW_EXTRA_SDC)
}

# write_timing_model relates arcs only to clocks that enter at a port.
# A generated clock on an output port (sb_clk) is declared again by the
# chip, and while the port is a clock source the model relates the port's
# arcs to the port itself, so the view times it from its master clock. The
# test modes' group clocks are generated at the test control unit's clock
# gates: without them test_clk passes the gates, and the model relates the
# group registers to test_clk, as the chip's constraints take them.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    puts "write_views: generated clock [get_property $clock name] taken back to its master"
    delete_generated_clock $clock
  }
}

# With scan_en low (func and capture) the scan data pins carry no data. The
# core's own SDC bounds them by set_max_delay for its crossings check, which
# the model would turn into a setup arc against the capturing flop's clock
# (fe_data[0] against falling spi_sck at the head of chain 0). Those bounds
# are signed off at the core, so the model leaves these pins out.
if {$mode in {func capture}} {
  set scan_data_pins [get_pins -quiet -hierarchical */SCD]
  if {[llength $scan_data_pins] == 0} {
    error "write_views: no scan data pins found"
  }
  set_false_path -to $scan_data_pins
}

# Parasitics after the SDC, whose port loads they would otherwise miss
set spef $::env(IBOC_VIEW_SPEF)
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name iboc_core_${mode}_$view -cell_name iboc_core $out
puts "write_views: $mode $view view written to $out, propagated clocks: $tree_built"
