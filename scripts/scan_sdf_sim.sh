#!/usr/bin/env bash
# ============================================================================
# scan_sdf_sim.sh : scan shift simulation of iboc_core with corner SDF
# ============================================================================
# usage: scripts/scan_sdf_sim.sh slow|fast NETLIST.v FINAL.odb CORNER.spef [CHAIN_REPORT]
set -uo pipefail
cd "$(dirname "$0")/.."

corner=${1:-}
netlist=${2:-}
odb=${3:-}
spef=${4:-}
report=${5:-build/flow/iboc_core/reports/ihp-sg13g2/iboc_core/base/3_3_scan_chains.txt}
out=${SCAN_SIM_DIR:-build/scan_sim/$corner}
threads=${SCAN_SIM_THREADS:-2}
extra_args=${SCAN_SIM_ARGS:-}

fail() {
    echo "SCAN SHIFT FAIL ($corner SDF): $1"
    exit 1
}

case "$corner" in
    slow) stdcell=slow_1p08V_125C; sram=slow_1p08V_125C ;;
    fast) stdcell=fast_1p32V_m40C; sram=fast_1p32V_m55C ;;
    *) fail "usage: scripts/scan_sdf_sim.sh slow|fast NETLIST.v FINAL.odb CORNER.spef [CHAIN_REPORT]" ;;
esac
for input in "$netlist" "$odb" "$spef" "$report"; do
    [ -n "$input" ] && [ -f "$input" ] || fail "no input file '$input'"
done
command -v iverilog > /dev/null || fail "no iverilog"
command -v openroad > /dev/null || fail "no openroad"
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# Liberty of the corner
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2
liberty="$platform/sg13g2_stdcell_$stdcell.lib"
for size in 2048x64 256x64 256x48 256x32; do
    liberty="$liberty $kit/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram.lib"
done
for library in $liberty; do
    [ -f "$library" ] || fail "no Liberty $library"
done

# Chains and clock groups
typ=$platform/sg13g2_stdcell_typ_1p20V_25C.lib
TMPDIR=/tmp yosys -q -l "$out/cells.log" \
    -p "read_liberty -ignore_miss_func -ignore_miss_dir $typ; write_verilog -noattr $out/cells.v" \
    > /dev/null 2>&1 || fail "cell directions, see $out/cells.log"
python3 tb/scan/trace_chains.py --netlist "$netlist" --cells "$out/cells.v" --report "$report" \
    --plusargs "$out/lengths.args" --groups "$out/groups.tsv" > "$out/trace.log" 2>&1
trace_status=$?
grep -E "^(chain [0-9]+: group|TRACE)" "$out/trace.log"
[ -s "$out/lengths.args" ] && [ -s "$out/groups.tsv" ] || fail "no chains from $report"

# SDF from the routed database and its parasitics, in shift mode
SCAN_SDF_LIBERTY="$liberty" SCAN_SDF_ODB="$odb" SCAN_SDF_SPEF="$spef" \
    SCAN_SDF_SDC=constraints/iboc_core.shift.sdc SCAN_SDF_OUT="$out/$corner.sdf" \
    SCAN_SDF_INSTANCES="$out/instances.txt" SCAN_SDF_SLACKS="$out/sta_slacks.txt" \
    timeout 1800 openroad -no_splash -no_init -threads "$threads" -exit scripts/write_scan_sdf.tcl \
    > "$out/sdf.log" 2>&1 || fail "SDF, see $out/sdf.log"
grep -q "DELAYFILE" "$out/$corner.sdf" 2> /dev/null || fail "empty SDF, see $out/sdf.log"
sdf_seconds=$((SECONDS - start))

# Netlist, SDF and probes for Icarus
python3 tb/scan/scan_sdf_bench.py --netlist "$netlist" --sdf "$out/$corner.sdf" \
    --instances "$out/instances.txt" --groups "$out/groups.tsv" --out-netlist "$out/netlist.v" \
    --out-sdf "$out/annotate.sdf" --probes "$out/scan_probes.vh" \
    $(for pin in ${SCAN_SDF_ADD_DELAY:-}; do echo "--add-delay $pin"; done) > "$out/bench.log" 2>&1
bench_status=$?
cat "$out/bench.log"
[ $bench_status -eq 0 ] || fail "SDF bench, see $out/bench.log"

# Cell models
# The kit's models keep a precision of 10 ps, which would round the SDF's
# picosecond wire delays away, so a copy in the build folder takes 1 ps.
sed 's|^`timescale 1ns/10ps|`timescale 1ns/1ps|' "$kit/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
models="$out/sg13g2_stdcell.v $kit/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
models="$models $kit/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for size in 2048x64 256x64 256x48 256x32; do
    models="$models $kit/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
done

# build
iverilog -g2012 -gspecify -ginterconnect -Tmin -DFUNCTIONAL -DSCAN_SDF="\"$out/annotate.sdf\"" \
    -I "$out" -s scan_shift_tb -o "$out/scan_shift_tb.vvp" \
    tb/scan/scan_shift_tb.sv "$out/netlist.v" $models > "$out/build.log" 2>&1 \
    || { grep -v "sorry: ifnone\|Timing checks are not supported" "$out/build.log" | head -5; fail "build, see $out/build.log"; }
build_seconds=$((SECONDS - start - sdf_seconds))

# run
rm -f "$out/capture_state.txt"
timeout -k 30 "${SCAN_SDF_TIMEOUT:-5400}" vvp -n "$out/scan_shift_tb.vvp" $(cat "$out/lengths.args") \
    +capture_state="$out/capture_state.txt" $extra_args > "$out/run.log" 2>&1
run_status=$?
run_seconds=$((SECONDS - start - sdf_seconds - build_seconds))
sdf_messages=$(grep -c -E "^(SDF (ERROR|WARNING)|Error:|ERROR:)" "$out/run.log")
grep -m 5 -E "^(SDF (ERROR|WARNING)|Error:|ERROR:)" "$out/run.log"
grep -E "^(chain [0-9]+ group|output |crossing |timing checks|(setup|hold) violation|SCAN SHIFT)" "$out/run.log"
echo "times: SDF ${sdf_seconds} s, build ${build_seconds} s, simulation ${run_seconds} s"
[ "$sdf_messages" -eq 0 ] || fail "$sdf_messages SDF messages in $out/run.log"
grep -q "^SCAN SHIFT PASS" "$out/run.log" && [ $run_status -eq 0 ] || fail "shift, see $out/run.log"
[ -s "$out/capture_state.txt" ] || fail "no captured state in $out/capture_state.txt"
[ $trace_status -eq 0 ] || fail "the netlist's chains differ from $report"
echo "SCAN SHIFT PASS ($corner SDF): $netlist"
