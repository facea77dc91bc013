#!/usr/bin/env bash
# =============================================================================
# synth_units.sh  Quick synthesis and timing of the receive-path units
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/synth
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
mkdir -p "$build"

for top in iboc_cr iboc_fe_rx iboc_ofs_tx; do
    cat > "$build/$top.ys" <<YOSYS
read_liberty -lib $sram_lib
read_verilog $root/rtl/iboc_sync.v $root/rtl/iboc_async_fifo.v $root/rtl/iboc_fe_rx.v
read_verilog $root/rtl/iboc_ofs_tx.v $root/rtl/iboc_sram_256x64.v $root/rtl/iboc_cr_sine.v
read_verilog $root/rtl/iboc_cr_loop.v $root/rtl/iboc_cr.v
hierarchy -check -top $top
synth -top $top -flatten -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
dfflibmap -liberty $lib
abc -D 11111 -liberty $lib
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
tee -o $build/$top.stat stat -liberty $lib
write_verilog -noattr $build/$top.netlist.v
YOSYS
    yosys -q -l "$build/$top.yosys.log" "$build/$top.ys"

    # OpenSTA's reader takes no signed wires
    sed -i "s/ signed / /" "$build/$top.netlist.v"

    cat > "$build/$top.sta.tcl" <<STA
read_liberty $lib
read_liberty $sram_lib
read_verilog $build/$top.netlist.v
link_design $top
create_clock -name clk_core -period 11.111 [get_ports clk]
if {[llength [get_ports -quiet fe_clk]]} {
    create_clock -name fe_clk -period 40.0 [get_ports fe_clk]
    set_clock_groups -asynchronous -group clk_core -group fe_clk
}
set_clock_uncertainty 0.33 [all_clocks]
set_input_delay 0 -clock clk_core [delete_from_list [all_inputs] [get_ports {clk fe_clk}]]
set_output_delay 0 -clock clk_core [all_outputs]
set_load 0.01 [all_outputs]
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 1 -fields {fanout} -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
STA
    sta -no_init -exit "$build/$top.sta.tcl" > "$build/$top.sta.log" 2>&1 || true
    echo "== $top"
    grep -E "Chip area|cells$|Number of cells" "$build/$top.stat" | head -3
    grep -E "Startpoint|Endpoint|slack|^worst|^tns" "$build/$top.sta.log" || tail -5 "$build/$top.sta.log"
done
