# ============================================================================
# fft_state.ys : registers of the FFT unit
# ============================================================================

read_slang --top iboc_fft -G FFT_MULTS=2 @FORMAL@/sram_stubs.v @RTL@/iboc_fft.v @RTL@/iboc_fft_addr.v @RTL@/iboc_fft_butterfly.v @RTL@/iboc_fft_cmul.v @RTL@/iboc_fft_frames.v @RTL@/iboc_fft_twiddle.v @RTL@/iboc_sram_256x48.v @RTL@/iboc_sram_256x32.v
proc -norom
memory_collect
memory_map
opt_clean
tee -q -o @WORK@/state.txt select -list t:$*dff* t:$*latch* %u %x:+[Q] w:* %i
