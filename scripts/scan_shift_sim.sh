#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh : scan shift simulation of an iboc_core netlist
# ============================================================================
# usage: scripts/scan_shift_sim.sh NETLIST.v [CHAIN_REPORT]
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
report=${2:-build/flow/iboc_core/reports/ihp-sg13g2/iboc_core/base/3_3_scan_chains.txt}
out=${SCAN_SIM_DIR:-build/scan_sim}
threads=${SCAN_SIM_THREADS:-2}
# extra plusargs, such as +output_hold=N or +capture_hold=N
extra_args=${SCAN_SIM_ARGS:-}

fail() {
    echo "SCAN SHIFT FAIL: $1"
    exit 1
}

[ -n "$netlist" ] || fail "usage: scripts/scan_shift_sim.sh NETLIST.v [CHAIN_REPORT]"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$report" ] || fail "no chain report $report"
mkdir -p "$out"

# Cell models
# read_liberty leaves out the clock gate, whose model is in tb/scan.
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$liberty" ] || fail "no Liberty $liberty"
TMPDIR=/tmp yosys -q -l "$out/cells.log" \
    -p "read_liberty -ignore_miss_func -ignore_miss_dir $liberty; write_verilog -noattr $out/cells.v" \
    > /dev/null 2>&1 || fail "cell models, see $out/cells.log"

# Chains traced in the netlist against the report
table_args=()
[ -n "${SCAN_TABLE:-}" ] && table_args=(--table "$SCAN_TABLE" --source "${SCAN_RUN:-the final netlist}")
python3 tb/scan/trace_chains.py --netlist "$netlist" --cells "$out/cells.v" --report "$report" \
    --plusargs "$out/lengths.args" "${table_args[@]}" > "$out/trace.log" 2>&1
trace_status=$?
cat "$out/trace.log"
[ -s "$out/lengths.args" ] || fail "no chain lengths from $report"

# SRAMs from the kit's models
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for size in 2048x64 256x64 256x48 256x32; do
    models="$models $sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
done

# build
rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL \
    --x-initial unique --x-assign unique -j "$threads" --top-module scan_shift_tb \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" --Mdir "$out/obj" -o Vscan_shift_tb \
    tb/scan/scan_shift_tb.sv "$netlist" "$out/cells.v" tb/scan/sg13g2_slgcp_1.v $models \
    > "$out/build.log" 2>&1 || { grep -m 5 '%Error' "$out/build.log"; fail "build, see $out/build.log"; }

# run
timeout 1200 "$out/obj/Vscan_shift_tb" +verilator+seed+1 $(cat "$out/lengths.args") $extra_args > "$out/run.log" 2>&1
run_status=$?
grep -E "^(chain [0-9]+ group|output |SCAN SHIFT)" "$out/run.log"
grep -q "^SCAN SHIFT PASS" "$out/run.log" && [ $run_status -eq 0 ] || fail "shift, see $out/run.log"
[ $trace_status -eq 0 ] || fail "the netlist's chains differ from $report"
echo "SCAN SHIFT PASS: $netlist"
