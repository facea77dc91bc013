#!/usr/bin/env bash
# =============================================================================
# back_synth.sh  Quick synthesis and timing of the back-end units
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/unit/back/synth
mkdir -p "$out"
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
macro_libs="$sram_lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"

synthesize() {
    local top=$1
    shift
    local files="$*"
    local macros=""
    for lib in $macro_libs; do
        macros="$macros read_liberty -lib $lib;"
    done
    yosys -q -l "$out/$top.yosys.log" -p "
        read_liberty -lib $cell_lib;
        $macros
        read_verilog $files;
        synth -top $top -flatten;
        dfflibmap -liberty $cell_lib;
        abc -liberty $cell_lib -D 11111;
        opt_clean -purge;
        hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO;
        tee -o $out/$top.stat.txt stat -liberty $cell_lib;
        write_verilog -noattr $out/$top.netlist.v"

    cat > "$out/$top.sta.tcl" <<STA
read_liberty $cell_lib
foreach lib {$macro_libs} { read_liberty \$lib }
read_verilog $out/$top.netlist.v
link_design $top
create_clock -name clk_core -period 11.111 [get_ports clk]
set_clock_uncertainty 0.33 [get_clocks clk_core]
set_input_delay 2.0 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 2.0 -clock clk_core [all_outputs]
set_load 0.01 [all_outputs]
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay max -from [get_cells -filter "ref_name =~ sg13g2_*"] -format end -group_path_count 3
report_checks -path_delay max -from [get_cells -filter "ref_name =~ sg13g2_*"] -to [all_registers] -digits 3 -fields {fanout}
report_wns
report_tns
STA
    sta -no_init -exit "$out/$top.sta.tcl" > "$out/$top.sta.txt" 2>&1
}

synthesize iboc_comb rtl/iboc_comb.v
synthesize iboc_eq rtl/iboc_eq.v rtl/iboc_sram_2048x64.v
synthesize iboc_demap rtl/iboc_demap.v
synthesize iboc_sb_tx rtl/iboc_sb_tx.v rtl/iboc_sram_256x32.v

for top in iboc_comb iboc_eq iboc_demap iboc_sb_tx; do
    cells=$(grep -m1 -E "^ +[0-9]+ +[0-9.]+ +cells$|Number of cells" "$out/$top.stat.txt" || true)
    echo "$top: $cells; $(grep -E '^wns' "$out/$top.sta.txt")"
done
