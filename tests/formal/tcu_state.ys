# ============================================================================
# tcu_state.ys : registers of the test control unit
# ============================================================================

read_slang --top iboc_tcu @FORMAL@/cells.v @RTL@/iboc_scan_mux.v @RTL@/iboc_clock_gate.v @RTL@/iboc_clock_mux.v @RTL@/iboc_tcu.v
proc -norom
memory_collect
memory_map
opt_clean
tee -q -o @WORK@/state.txt select -list t:$*dff* t:$*latch* %u %x:+[Q] w:* %i
