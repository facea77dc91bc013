# ==============================================================================
# write_scan_sdf.tcl -- corner SDF of the routed core for scan shift
# ==============================================================================

foreach library $::env(SCAN_SDF_LIBERTY) {
  read_liberty $library
}
read_db $::env(SCAN_SDF_ODB)
read_spef $::env(SCAN_SDF_SPEF)

# Shift mode, clocks propagated as signed off
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDF_SDC)
set_propagated_clock [all_clocks]

# Instances and masters
# The simulated netlist leaves out the antenna diodes and other cells
# without logic, which the SDF still names as interconnect loads.
set listing [open $::env(SCAN_SDF_INSTANCES) w]
foreach instance [[ord::get_db_block] getInsts] {
  puts $listing "[$instance getName] [[$instance getMaster] getName]"
}
close $listing

# Hold and setup slack between group clocks
set clocks {tck_g0 tck_g1 tck_g2 tck_g3 test_clk}
set slacks [open $::env(SCAN_SDF_SLACKS) w]
foreach launch $clocks {
  foreach capture $clocks {
    foreach side {min max} {
      set paths [find_timing_paths -path_delay $side -from [get_clocks $launch] -to [get_clocks $capture] \
        -group_path_count 1]
      if {[llength $paths] > 0} {
        puts $slacks [format "%s %s %s %.3f" $launch $capture $side [expr {[[lindex $paths 0] slack] * 1e9}]]
      }
    }
  }
}
close $slacks

write_sdf -divider / -digits 4 -no_timestamp $::env(SCAN_SDF_OUT)
