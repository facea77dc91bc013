#!/usr/bin/env bash
# =============================================================================
# run_reset_x.sh  Icarus four-state reset check of the receive path
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/cr
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

iverilog -g2005 -DFUNCTIONAL -o "$build/tb_reset_x" \
    "$root/tb/unit/cr/tb_reset_x.v" \
    "$root"/rtl/{iboc_rst,iboc_sync,iboc_async_fifo,iboc_fe_rx,iboc_cr,iboc_cr_loop,iboc_cr_sine,iboc_sram_256x64,iboc_ofs_tx}.v \
    "$models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
log=$(vvp -n "$build/tb_reset_x")
echo "$log"
if echo "$log" | grep -q "tb_reset_x: 0 errors"; then
    echo "1 passed, 0 failed"
else
    echo "0 passed, 1 failed"
    exit 1
fi
