#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh : four-state reset simulation of iboc_chip
# ============================================================================
# usage: scripts/reset_xcheck.sh [RTL_FOLDER]
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${CHECKS_OUT:-build/checks}/xcheck
mkdir -p "$out"

fail() {
    echo "XCHECK FAIL: $1"
    exit 1
}

[ -d "$rtl" ] || fail "no RTL folder $rtl"
tb/unit/top/kit_models.sh "$out/kit" || fail "kit models not prepared"

sram=${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$out/kit/sg13g2_stdcell.v $out/kit/sg13g2_udp.v $out/kit/sg13g2_io.v"
for size in 2048x64 256x64 256x48 256x32; do
    models="$models $sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
done
models="$models $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# compile
iverilog -g2012 -DFUNCTIONAL -Wno-timescale -s tb_reset_xcheck -o "$out/xcheck.vvp" \
    tb/unit/top/tb_reset_xcheck.sv "$rtl"/*.v $models > "$out/compile.log" 2>&1 \
    || { tail -20 "$out/compile.log"; fail "compile"; }

# run
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
grep -E "^(UNKNOWN|ID|STATUS|XCHECK)" "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log" || fail "see $out/run.log"
