#!/bin/bash
# ==============================================================================
# chip_drc.sh -- the kit's DRC deck on the chip GDS, in KLayout's deep mode
# ==============================================================================
# Stands in for signoff's drc check on iboc_chip, whose Python grows past
# this machine's 47 GB on the whole chip (see signoff/pending).
#
# CHIP_DRC_MODE=band (default) judges the chip in four parts:
#   band     the kit's main and recommended rules on the chip with iboc_core
#            cut to its edge band, and TopMetal1, TopVia2 and TopMetal2 kept
#            over the whole block (chip_drc_band.py)
#   extra    the kit's extra rules on the same layout with the kit's I/O
#            cells emptied
#   density  the kit's density deck on the whole chip
#   core     signoff's own drc of iboc_core must have passed, on the GDS
#            that the chip places (pending density items go to density)
# CHIP_DRC_MODE=full runs the whole deck on the whole chip, which has not
# finished on this machine.
#
#   scripts/chip_drc.sh [GDS] [OUT]
set -uo pipefail
gds=${1:-build/flow/iboc_chip/results/ihp-sg13g2/iboc_chip/base/6_final.gds}
out=${2:-${CHECKS_OUT:-build/checks}/chip_drc}
mode=${CHIP_DRC_MODE:-band}
core_report=${CHIP_DRC_CORE_REPORT:-${CHECKS_SIGNOFF:-build/signoff}/iboc_core/report.json}
core_gds=${CHIP_DRC_CORE_GDS:-build/views/iboc_core.gds}
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
extra_deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
python=${PYTHON_EXE:-python3}
threads=${CHECKS_THREADS:-4}
# The kit's I/O cells and bond pad as the chip merged them: markers inside
# them are listed, not counted (count_markers.py)
platform_gds=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/gds
kit_gds=("$platform_gds/sg13g2_io.gds" "$platform_gds/bondpad_70x70.gds")
kit=(--kit-gds "${kit_gds[0]}" --kit-gds "${kit_gds[1]}")

for file in "$gds" "$deck" "$extra_deck" "${kit_gds[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL chip DRC: $file does not exist"
    exit 1
  fi
done
gds=$(realpath "$gds")
rm -rf "$out"
mkdir -p "$out"
# KLayout takes a relative report path from the layout's folder
out=$(realpath "$out")

# ------------------------------------------------------------------------------
# One deck run, timed
# ------------------------------------------------------------------------------

# The deck exits non-zero on any marker, the kit's own Pad.fR ones too, so
# its status alone does not decide: it must have finished, and the markers
# are counted from its reports.
timed() {
  local part=$1 status=0 start=$SECONDS
  shift
  /usr/bin/time -f "%M" -o "$out/$part.rss" "$@" > "$out/$part.log" 2>&1 || status=$?
  echo "chip DRC $part: $((SECONDS - start)) s, largest process $(( $(tail -n 1 "$out/$part.rss") / 1024 )) MB"
  if ! grep -q "Total DRC Run time\|KLayout DRC run for .* completed in" "$out/$part.log"; then
    echo "FAIL chip DRC: the $part deck stopped (status $status) before its end, see $out/$part.log"
    return 1
  fi
}

run_deck() {
  local part=$1 layout=$2
  shift 2
  echo "chip DRC $part: $layout, $*"
  timed "$part" "$python" "$deck" --path="$layout" --topcell=iboc_chip --run_mode=deep "$@" --run_dir="$out/$part"
}

if [ "$mode" = full ]; then
  options=(--mp="$threads" --density_thr="$threads")
  tables=(--main --table sg13g2_maximal --table density)
  if [ "${CHIP_DRC_DENSITY:-1}" = 0 ]; then
    options+=(--no_density)
    tables=(--main --table sg13g2_maximal)
  fi
  run_deck full "$gds" "${options[@]}" || exit 1
  "$python" scripts/count_markers.py "${tables[@]}" "${kit[@]}" "$out/full"
  exit
fi
if [ "$mode" != band ]; then
  echo "FAIL chip DRC: CHIP_DRC_MODE is $mode, not band or full"
  exit 1
fi

# ------------------------------------------------------------------------------
# Band and density parts
# ------------------------------------------------------------------------------

# Every part runs, so that one failure does not hide the markers of another
failed=()
start=$SECONDS
if "$python" scripts/chip_drc_band.py --gds "$gds" --block-gds "$core_gds" \
    --out "$out/band.gds" --extra-out "$out/band_extra.gds" --outline "$out/outline.json"; then
  echo "chip DRC cut: $((SECONDS - start)) s"
  if run_deck band "$out/band.gds" --no_density --disable_extra_rules --mp="$threads" --density_thr=1; then
    "$python" scripts/count_markers.py --main "${kit[@]}" --outline "$out/outline.json" "$out/band" || failed+=(band)
  else
    failed+=(band)
  fi

  # run_drc.py cannot run the extra rules alone, so KLayout runs their deck
  mkdir -p "$out/extra"
  echo "chip DRC extra: $out/band_extra.gds, $extra_deck"
  if timed extra klayout -b -r "$extra_deck" -rd input="$out/band_extra.gds" -rd topcell=iboc_chip \
      -rd run_mode=deep -rd threads=1 -rd no_recommended=false \
      -rd report="$out/extra/band_extra_iboc_chip_sg13g2_maximal.lyrdb" \
      -rd log="$out/extra/band_extra_iboc_chip_sg13g2_maximal.log"; then
    "$python" scripts/count_markers.py --table sg13g2_maximal "${kit[@]}" --outline "$out/outline.json" "$out/extra" \
      || failed+=(extra)
  else
    failed+=(extra)
  fi
else
  failed+=(band extra)
fi

if run_deck density "$gds" --density_only --density_thr="$threads"; then
  "$python" scripts/count_markers.py --table density "${kit[@]}" "$out/density" || failed+=(density)
else
  failed+=(density)
fi

density_log=$(ls "$out"/density/*_density.log 2>/dev/null | head -n 1)
"$python" scripts/check_core_drc.py --report "$core_report" --gds "$core_gds" \
  ${density_log:+--density-log "$density_log"} || failed+=(core)

if [ ${#failed[@]} -gt 0 ]; then
  echo "FAIL chip DRC: ${failed[*]} failed, $((SECONDS)) s in all"
  exit 1
fi
echo "PASS chip DRC: band, extra, density and core, $((SECONDS)) s in all"
