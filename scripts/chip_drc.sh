#!/bin/bash
# ==============================================================================
# chip_drc.sh -- the kit's DRC deck on the chip GDS, in KLayout's deep mode
# ==============================================================================
# Stands in for signoff's drc check on iboc_chip, which runs the kit's rule
# decks as parallel flat KLayout processes: on the whole chip they passed
# 35 GB within five minutes and grew past this machine's 47 GB (see
# signoff/pending). This runs the same deck (run_drc.py: main, extra and
# recommended rules, and density unless CHIP_DRC_DENSITY=0) hierarchically,
# then counts the markers of every report.
#
#   scripts/chip_drc.sh [GDS] [OUT]
set -euo pipefail
gds=${1:-build/flow/iboc_chip/results/ihp-sg13g2/iboc_chip/base/6_final.gds}
out=${2:-${CHECKS_OUT:-build/checks}/chip_drc}
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
python=${PYTHON_EXE:-python3}
threads=${CHECKS_THREADS:-4}

for file in "$gds" "$deck"; do
  if [ ! -f "$file" ]; then
    echo "FAIL chip DRC: $file does not exist"
    exit 1
  fi
done
options=(--path="$gds" --topcell=iboc_chip --run_mode=deep --mp="$threads" --density_thr="$threads")
if [ "${CHIP_DRC_DENSITY:-1}" = 0 ]; then
  options+=(--no_density)
fi

rm -rf "$out"
mkdir -p "$out"
echo "chip DRC: $gds, ${options[*]}"
# The deck exits non-zero on any marker, the kit's own Pad.fR ones too, so
# its status alone does not decide: it must have finished, and the markers
# are counted from its reports.
status=0
"$python" "$deck" "${options[@]}" --run_dir="$out/run" > "$out/run.log" 2>&1 || status=$?
if ! grep -q "Total DRC Run time" "$out/run.log"; then
  echo "FAIL chip DRC: the deck stopped (status $status) before its end, see $out/run.log"
  exit 1
fi
"$python" scripts/count_markers.py --density "${CHIP_DRC_DENSITY:-1}" "$out/run"
