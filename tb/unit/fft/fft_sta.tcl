# =============================================================================
# fft_sta.tcl  Rough longest path of the synthesized FFT
# =============================================================================

set output $::env(FFT_SYNTH_DIR)
set macros $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $macros/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $macros/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $output/iboc_fft.v
link_design iboc_fft

# No wires and ideal clock, so the figure is optimistic
create_clock -name clk_core -period 11.111 [get_ports clk]
set_clock_uncertainty -setup 0.33 [get_clocks clk_core]
set_input_delay 0.0 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0.0 -clock clk_core [all_outputs]
set_load 0.01 [all_outputs]

report_checks -path_delay max -group_path_count 3 -fields {fanout} -digits 3 > $output/timing.txt

# multiplier stage alone
set operands [get_nets -quiet {*u_cmul*x_re* *u_cmul*x_sum*}]
report_checks -path_delay max -through $operands -fields {fanout} -digits 3 > $output/timing_multiplier.txt
report_wns >> $output/timing.txt
report_tns >> $output/timing.txt
