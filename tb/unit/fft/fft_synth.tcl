# =============================================================================
# fft_synth.tcl  Quick yosys synthesis of iboc_fft alone
# =============================================================================

yosys -import

set mults $::env(FFT_MULTS)
set output $::env(FFT_SYNTH_DIR)
set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# SRAM macros as black boxes
read_liberty -lib $macros/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $macros/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

foreach file [glob rtl/iboc_fft*.v] {
    read_verilog $file
}
read_verilog rtl/iboc_sram_256x48.v
read_verilog rtl/iboc_sram_256x32.v

chparam -set FFT_MULTS $mults iboc_fft
hierarchy -check -top iboc_fft
synth -flatten -top iboc_fft

# Cell mapping. The mapping script adds buffering and sizing, because
# the unbuffered select nets of the wide muxes otherwise hide the logic depth.
set abc_script "+strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;&get,-n;&dch,-f;&nf,-D,11111;&put;"
append abc_script "buffer,-N,10;upsize,-D,11111;dnsize,-D,11111"
dfflibmap -liberty $liberty
abc -liberty $liberty -script $abc_script
opt_clean -purge

tee -o $output/stat.txt stat -liberty $liberty
write_verilog -noattr $output/iboc_fft.v

# OpenSTA's reader does not take signed wires
set handle [open $output/iboc_fft.v r]
set netlist [read $handle]
close $handle
set handle [open $output/iboc_fft.v w]
puts -nonewline $handle [string map {"wire signed " "wire "} $netlist]
close $handle
