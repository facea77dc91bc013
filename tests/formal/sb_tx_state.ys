# ============================================================================
# sb_tx_state.ys : registers of the soft-bit output unit
# ============================================================================

read_slang --top iboc_sb_tx @FORMAL@/sram_stubs.v @RTL@/iboc_sram_256x32.v @RTL@/iboc_sb_tx.v
proc -norom
memory_collect
memory_map
opt_clean
tee -q -o @WORK@/state.txt select -list t:$*dff* t:$*latch* %u %x:+[Q] w:* %i
