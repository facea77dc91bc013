#!/usr/bin/env bash
# ============================================================================
# run.sh : top-level unit benches on Icarus
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../../.."

# RTL may point at a scratch copy, to see a bench fail on a planted fault
rtl=${RTL:-rtl}
out=build/unit/top
mkdir -p "$out"
tb/unit/top/kit_models.sh "$out/kit" || { echo "0 passed, 1 failed"; exit 1; }
cells="$out/kit/sg13g2_stdcell.v $out/kit/sg13g2_udp.v"

declare -A sources=(
    [config]="$rtl/iboc_rst.v $rtl/iboc_spi.v $rtl/iboc_regs.v $rtl/iboc_sync.v"
    [rst]="$rtl/iboc_rst.v $rtl/iboc_sync.v"
    [tcu]="$rtl/iboc_tcu.v $rtl/iboc_clock_gate.v $rtl/iboc_clock_mux.v $rtl/iboc_scan_mux.v $cells"
)

passed=0
failed=0

# Lint the whole chip, counting only messages in this unit's own files.
own="iboc_chip|iboc_core|iboc_tcu|iboc_rst|iboc_spi|iboc_regs|iboc_sync|iboc_clock_gate|iboc_clock_mux|iboc_scan_mux"
sram=${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
verilator --lint-only -Wall -Wno-fatal -DFUNCTIONAL --top-module iboc_chip tb/unit/top/lint.vlt \
    "$rtl"/*.v -v tb/unit/top/lint_cells.v \
    -v "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" -v "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    -v "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" -v "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/lint.log" 2>&1
lint_status=$?
messages=$(grep -E "^%(Warning|Error)" "$out/lint.log" | grep -E "/($own)\.v:" || true)
if [ $lint_status -eq 0 ] && [ -z "$messages" ]; then
    echo "PASS lint"
    passed=$((passed + 1))
else
    echo "FAIL lint (see $out/lint.log)"
    echo "$messages" | head -20
    failed=$((failed + 1))
fi
for bench in config rst tcu; do
    log="$out/tb_$bench.log"
    if iverilog -g2012 -Wall -Wno-timescale -o "$out/tb_$bench.vvp" "tb/unit/top/tb_$bench.sv" ${sources[$bench]} > "$log" 2>&1 \
        && vvp -n "$out/tb_$bench.vvp" >> "$log" 2>&1 \
        && grep -q "^$bench: [0-9]* passed, 0 failed" "$log"; then
        echo "PASS $bench: $(grep "^$bench:" "$log")"
        passed=$((passed + 1))
    else
        echo "FAIL $bench (see $log)"
        grep -E "^FAIL|error" "$log" | head -20
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
