# ==============================================================================
# handoff_sdc.tcl -- one mode's sign-off SDC written out resolved
# ==============================================================================

# usage: IBOC_HANDOFF_TOP=NAME IBOC_HANDOFF_MODE=func IBOC_HANDOFF_LIBS="..." \
#          IBOC_HANDOFF_NETLIST=NAME.v IBOC_HANDOFF_SPEF=NAME_slow.spef \
#          IBOC_HANDOFF_SDC=OUT.sdc [IBOC_HANDOFF_EXTRA_SDC=MORE.sdc] sta -no_init -exit scripts/handoff_sdc.tcl
# Runs from the project's root, where the SDC finds its sourced files.

set top $::env(IBOC_HANDOFF_TOP)
set mode $::env(IBOC_HANDOFF_MODE)

foreach lib $::env(IBOC_HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(IBOC_HANDOFF_NETLIST)
link_design $top
read_spef $::env(IBOC_HANDOFF_SPEF)

# The sign-off SDC places port budgets at the mean clock arrival of the
# built tree, which only a session with the layout can compute. Written out
# by the timer, the mode needs neither the project's Tcl nor the sign-off
# helpers, and every budget stands as a delay against a reference pin.
set ::clock_tree_built 1
source constraints/$top.$mode.sdc
if {[info exists ::env(IBOC_HANDOFF_EXTRA_SDC)] && $::env(IBOC_HANDOFF_EXTRA_SDC) ne ""} {
  source $::env(IBOC_HANDOFF_EXTRA_SDC)
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
write_sdc -no_timestamp -digits 6 $::env(IBOC_HANDOFF_SDC)

# Figures for the read-back, which must find the same
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "TIMING %d %.4f %.4f" [sta::endpoint_count] $setup $hold]
