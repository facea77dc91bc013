#!/usr/bin/env bash
# ============================================================================
# kit_models.sh : kit simulation models readable by Icarus
# ============================================================================
# Icarus rejects the kit's edge-sensitive ifnone paths, so the specify blocks
# are stripped and the timing-check delayed nets are replaced by their pins.
set -euo pipefail

out=${1:?output folder}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$out"

sed -e '/^\s*specify/,/^\s*endspecify/d' \
    -e 's/delayed_\([A-Za-z0-9_]*\)/\1/g' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
cp "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$out/sg13g2_udp.v"
cp "$kit/sg13g2_io/verilog/sg13g2_io.v" "$out/sg13g2_io.v"
