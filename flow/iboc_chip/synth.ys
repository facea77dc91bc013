# ============================================================================
# synth.ys : netlist of the pad ring around the core block
# ============================================================================

# pad cells and the core as a black box
read_liberty -lib /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty -lib /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog -lib rtl/iboc_core.v
read_verilog rtl/iboc_chip.v

# structure only
hierarchy -check -top iboc_chip
proc
opt_clean -purge
check -assert
write_verilog -noattr -noexpr build/chip/synth/iboc_chip.v
stat
