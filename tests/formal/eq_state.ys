# ============================================================================
# eq_state.ys : registers of the equalizer
# ============================================================================

read_slang --top iboc_eq @FORMAL@/sram_stubs.v @RTL@/iboc_sram_2048x64.v @RTL@/iboc_eq.v
proc -norom
memory_collect
memory_map
opt_clean
tee -q -o @WORK@/state.txt select -list t:$*dff* t:$*latch* %u %x:+[Q] w:* %i
