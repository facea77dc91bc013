# ==============================================================================
# iboc_constraints.tcl -- clocks, modes and port timing, both levels
# ==============================================================================

source /opt/signoff/sdc.tcl

# The flow reads one SDC that holds both clock families with test_mode and
# scan_en free, so that repair sees the functional and the test paths.
set functional [expr {$::iboc_mode in {func flow}}]
set testing [expr {$::iboc_mode in {shift capture flow}}]
set merged [expr {$::iboc_mode eq "flow"}]
set test_period 12.5

# Objects that a constraint names must exist
proc must_ports {patterns} {
  set found [get_ports -quiet $patterns]
  if {[llength $found] == 0} {
    error "constraints: no port matches $patterns"
  }
  return $found
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# test_mode and scan_en are static within each mode, as set by the tester.
if {$::iboc_mode eq "func"} {
  set_case_analysis 0 [must_ports test_mode]
} elseif {!$merged} {
  set_case_analysis 1 [must_ports test_mode]
}
# The tester releases rst_n before it raises test_mode and holds it high
# through shift and capture, so the reset paths are timed in func alone.
if {$::iboc_mode in {shift capture}} {
  set_case_analysis 1 [must_ports rst_n]
}
if {$::iboc_mode eq "func" || $::iboc_mode eq "capture"} {
  set_case_analysis 0 [must_ports scan_en]
} elseif {$::iboc_mode eq "shift"} {
  set_case_analysis 1 [must_ports scan_en]
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Group clock gates of the test control unit, in group order
set gates {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  if {[string match *tcu* [get_full_name $cell]]} {
    lappend gates [get_full_name $cell]
  }
}
set gates [lsort -dictionary $gates]

# The test clock counter runs whenever test_clk toggles, so test_clk is
# declared in every mode.
create_clock -name test_clk -period $test_period [must_ports test_clk]

if {$functional} {
  create_clock -name clk_core -period 11.111 [must_ports clk_core]
  create_clock -name fe_clk -period 40.0 [must_ports fe_clk]
  create_clock -name spi_sck -period 100.0 [must_ports spi_sck]

  # Forwarded soft-bit clock, timed at its own port
  create_generated_clock -name sb_clk -source [must_ports clk_core] -divide_by 2 [must_ports sb_clk]
}

if {$::iboc_mode eq "func"} {
  # The clock muxes select clk_core here, yet the timer carries test_clk
  # through their other input and reports every muxed register as clocked
  # twice. test_clk serves only the group gates beyond its counter, so the
  # gates' clock arcs are cut in functional mode.
  foreach gate $gates {
    set_disable_timing -from CLK -to GCLK [get_cells $gate]
  }
}

if {$testing} {
  # Group clocks
  # Each of the four test-control clock gates passes one test_clk pulse in
  # four; group g rises at test_clk edge 2g+1, a quarter period after g-1.
  if {[llength $gates] == 4} {
    foreach group {0 1 2 3} gate $gates {
      set first [expr {2 * $group + 1}]
      create_generated_clock -name tck_g$group -source [must_ports test_clk] -master_clock test_clk \
        -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] [get_pins $gate/GCLK]
    }
  } elseif {$::iboc_level eq "chip" && [llength $gates] == 0} {
    # Behind the core's abstract the gates are not visible; the group
    # clocks stand as virtual clocks so their names and periods are kept.
    foreach group {0 1 2 3} {
      set rise [expr {$group * $test_period}]
      create_clock -name tck_g$group -period [expr {4 * $test_period}] -waveform [list $rise [expr {$rise + $test_period / 2.0}]]
    }
  } else {
    error "constraints: four clock gates in the test control unit expected, found [llength $gates]: $gates"
  }
}

if {$merged} {
  # The clock muxes pass either family, never both, as test_mode selects.
  set_clock_groups -logically_exclusive \
    -group [get_clocks {clk_core fe_clk spi_sck sb_clk}] -group [get_clocks {test_clk tck_g*}]
}

set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$functional} {
  set_clock_uncertainty -setup 1.0 [get_clocks fe_clk]
  set_clock_uncertainty -hold 1.0 [get_clocks fe_clk]
}

# ------------------------------------------------------------------------------
# Scan data pins
# ------------------------------------------------------------------------------

# With scan_en low (func and capture) every scan flop takes its D input, as
# the case analysis on scan_en shows, so its scan data pin carries no data.
# Chains pass between clock domains, so these paths keep a bound of one
# clk_core period, as crossings do, and no hold check. The first flop of
# each chain reads fe_data, whose input delay alone is 26.83 ns, so the
# chain heads are bounded at the fe_clk period instead. The heads are
# named as endpoints: each scan data pin whose driver, behind buffers and
# delay cells, is a port (the core's own, or its boundary in the flat
# chip). A bound that starts at fe_data would make it an asynchronous
# input for the crossings check. Before the chains are
# stitched no head exists. In the flow only the functional launch of
# fe_data at the chain heads is cut, which keeps the read of the
# constraints short and the scan-in hold repairable.
proc iboc_chain_heads {scan_data_pins} {
  set heads {}
  foreach head $scan_data_pins {
    set pin $head
    for {set depth 0} {$depth < 200} {incr depth} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} break
      set driver ""
      foreach candidate [get_pins -quiet -of_objects $net] {
        if {[get_property $candidate direction] eq "output"} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        # Driven from a port: at the core its own, in the flat chip the
        # core's boundary
        lappend heads $head
        break
      }
      set cell [get_cells -of_objects $driver]
      if {![regexp {^sg13g2_(buf|dlygate|inv)} [get_property $cell ref_name]]} break
      set pin [lindex [get_pins -quiet -of_objects $cell -filter "direction == input"] 0]
    }
  }
  return $heads
}

set scan_data_pins [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data_pins] > 0} {
  if {$::iboc_mode in {func capture}} {
    set chain_heads [iboc_chain_heads $scan_data_pins]
    set head_names {}
    foreach pin $chain_heads {
      lappend head_names [get_full_name $pin]
    }
    set other_pins {}
    foreach pin $scan_data_pins {
      if {[get_full_name $pin] ni $head_names} {
        lappend other_pins $pin
      }
    }
    puts "constraints: [llength $chain_heads] chain heads read a port"
    if {[llength $chain_heads] ni {0 8}} {
      error "constraints: eight chain heads expected behind the scan-in ports, found [llength $chain_heads]"
    }
    # Scan data pins between flops: one clk_core period, as crossings have
    set_max_delay 11.111 -ignore_clock_latency -to $other_pins
    if {[llength $chain_heads] > 0} {
      # Chain heads behind fe_data: one fe_clk period, beyond its input delay
      set_max_delay 40.0 -ignore_clock_latency -to $chain_heads
    }
    # Scan data carries no data with scan_en low, so no hold check
    set_false_path -hold -to $scan_data_pins
  } elseif {$merged} {
    set_false_path -from [get_clocks fe_clk] -to $scan_data_pins
  }
}

# ------------------------------------------------------------------------------
# Derates and electrical limits
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_max_fanout 8 [current_design]

set soft_bit_ports [must_ports {sb_data[*] sb_valid sb_last}]
set_load $::iboc_load(sb) [concat $soft_bit_ports [must_ports sb_clk]]
set_load $::iboc_load(other) [must_ports {ofs_data[*] ofs_valid spi_miso spi_irq}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

array set budget [array get ::iboc_budget]

# ------------------------------------------------------------------------------
# Ports, functional modes
# ------------------------------------------------------------------------------

if {$functional} {
  # Samples
  set sample_ports [must_ports {fe_data[*] fe_valid fe_sob}]
  set_input_delay {*}[at_mean_arrival fe_clk] -max $budget(fe_in_max) $sample_ports
  set_input_delay {*}[at_mean_arrival fe_clk] -min $budget(fe_in_min) $sample_ports

  # Offset return
  set offset_ports [must_ports {ofs_data[*] ofs_valid}]
  set_output_delay {*}[at_mean_arrival fe_clk] -max $budget(ofs_out_max) $offset_ports
  set_output_delay {*}[at_mean_arrival fe_clk] -min $budget(ofs_out_min) $offset_ports

  # Soft bits, at the sb_clk port
  set_output_delay -clock sb_clk -max $budget(sb_out_max) $soft_bit_ports
  set_output_delay -clock sb_clk -min $budget(sb_out_min) $soft_bit_ports

  # The soft-bit registers load only in the clk_core cycle in which sb_clk
  # rises, so a byte launched with one sb_clk rise is sampled at the next:
  # setup spans two clk_core cycles and hold stays on the launching edge.
  set_multicycle_path 2 -setup -start -from [get_clocks clk_core] -to $soft_bit_ports
  set_multicycle_path 1 -hold -start -from [get_clocks clk_core] -to $soft_bit_ports

  # Configuration
  # In SPI mode 0 the host changes spi_csn and spi_mosi on the falling edge
  # of spi_sck and the core samples them on the next rising edge, so the
  # input budgets count from the falling edge.
  set spi_inputs [must_ports {spi_csn spi_mosi}]
  set_input_delay {*}[at_mean_arrival spi_sck] -clock_fall -max $budget(spi_in_max) $spi_inputs
  set_input_delay {*}[at_mean_arrival spi_sck] -clock_fall -min $budget(spi_in_min) $spi_inputs
  set spi_outputs [must_ports {spi_miso spi_irq}]
  set_output_delay {*}[at_mean_arrival spi_sck] -max $budget(spi_out_max) $spi_outputs
  set_output_delay {*}[at_mean_arrival spi_sck] -min $budget(spi_out_min) $spi_outputs

  # spi_irq is a level from the clk_core register file that the host reads
  # at any time, so it is timed against no edge of spi_sck. It is bounded
  # to one clk_core period beyond the SPI output budget, without hold.
  set_max_delay [expr {$budget(spi_out_max) + 11.111}] -ignore_clock_latency \
    -from [get_clocks clk_core] -to [must_ports spi_irq]

  # Reset
  # rst_n asserts asynchronously and is released through a synchronizer in
  # each domain, so it needs only a bound of one clk_core period.
  set reset_port [must_ports rst_n]
  set reset_clocks [expr {$merged ? [get_clocks {clk_core fe_clk spi_sck}] : [all_clocks]}]
  set_input_delay -clock clk_core 0.0 $reset_port
  set_max_delay 11.111 -ignore_clock_latency -from $reset_port -to $reset_clocks
  set_false_path -hold -from $reset_port -to $reset_clocks

  # Crossings
  # The sample and report FIFOs cross between fe_clk and clk_core on Gray
  # pointers, and the register handshake between spi_sck and clk_core
  # through synchronizers. Each path is bounded to one clk_core period, so
  # pointer bits and the words that they qualify arrive within one cycle of
  # the faster clock; hold across the crossing is not a timing check.
  foreach {launch capture} {fe_clk clk_core clk_core fe_clk spi_sck clk_core clk_core spi_sck} {
    set_max_delay 11.111 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }

  # scan_en and test_mode are constant in every sign-off mode; in the flow
  # they are left free only so that both families and the scan paths are
  # timed. Toward the functional clocks no path starts at them. The scan
  # enable tree keeps its setup against the test clocks but no hold check,
  # which asked for 7,491 hold repairs. Hold is met by the tester instead,
  # which changes scan_en 3.25 to 5.75 ns after a test_clk edge at the pins,
  # once the group clocked at that edge has taken the old value (integration
  # notes, section 5.2). make check-scan-enable times that window flat
  # against every group clock. test_mode stays at one value through a whole
  # test (case analysis in every sign-off mode), so no path starts at it
  # toward any clock. Timed against test_clk, its paths through the soft-bit
  # output muxes were the flow's worst endpoint at global route (-0.547 ns,
  # run 11), on which repair stopped.
  if {$merged} {
    set_false_path -from [must_ports scan_en] -to [get_clocks {clk_core fe_clk spi_sck sb_clk}]
    set_false_path -from [must_ports test_mode]
    set_false_path -hold -from [must_ports scan_en]
  }
}

# ------------------------------------------------------------------------------
# Ports, test modes
# ------------------------------------------------------------------------------

# The tester drives and strobes every pin at 20% of the test_clk period at
# the pads; the budget tables carry that figure through the pads. In the
# flow these delays come on top of the functional ones. scan_en changes
# later than the other inputs, in a window of its own that the flat check
# times.
if {$testing} {
  set add [expr {$merged ? "-add_delay" : ""}]
  set clock_ports [expr {$merged ? {test_clk clk_core fe_clk spi_sck} : {test_clk}}]
  set test_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend test_inputs $port
    }
  }
  set_input_delay {*}[at_mean_arrival test_clk] {*}$add -max $budget(test_in_max) $test_inputs
  set_input_delay {*}[at_mean_arrival test_clk] {*}$add -min $budget(test_in_min) $test_inputs

  # rst_n is static while test_mode is high (see the mode settings above),
  # and test_mode selects one input of each soft-bit output mux, the scan
  # input in the test family and the functional one otherwise.
  if {$merged} {
    set_false_path -from [must_ports rst_n] -to [get_clocks {test_clk tck_g*}]
    set scan_mux_functional [get_pins -quiet -hierarchical u_tcu.u_scan_mux_*.u_cell/A0]
    set scan_mux_scan [get_pins -quiet -hierarchical u_tcu.u_scan_mux_*.u_cell/A1]
    if {[llength $scan_mux_functional] == 8 && [llength $scan_mux_scan] == 8} {
      set_false_path -from [get_clocks {test_clk tck_g*}] -through $scan_mux_functional
      set_false_path -from [get_clocks {clk_core fe_clk spi_sck}] -through $scan_mux_scan
    }
  }

  set wide_pad_ports [concat $soft_bit_ports [must_ports sb_clk]]
  set narrow_pad_ports [must_ports {ofs_data[*] ofs_valid spi_miso spi_irq}]
  set_output_delay {*}[at_mean_arrival test_clk] {*}$add -max $budget(test_out_max) $narrow_pad_ports
  set_output_delay {*}[at_mean_arrival test_clk] {*}$add -min $budget(test_out_min) $narrow_pad_ports
  set_output_delay {*}[at_mean_arrival test_clk] {*}$add -max $budget(test_sb_out_max) $wide_pad_ports
  set_output_delay {*}[at_mean_arrival test_clk] {*}$add -min $budget(test_sb_out_min) $wide_pad_ports

  # Each group clock pulses once in four test_clk periods, so what it
  # launches holds for 50 ns. The tester strobes every output one test_clk
  # period after the pulse that changed it, which also covers the SPI output
  # register on the falling edge. Hold stays on the launching edge. Behind
  # the core's timing model the group clocks are test_clk itself.
  set output_ports [all_outputs]
  set group_clocks [expr {[llength $gates] == 4 ? [get_clocks tck_g*] : [get_clocks test_clk]}]
  set_multicycle_path 2 -setup -end -from $group_clocks -to $output_ports
  set_multicycle_path 1 -hold -end -from $group_clocks -to $output_ports
}
