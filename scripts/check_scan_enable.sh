#!/usr/bin/env bash
# ============================================================================
# check_scan_enable.sh : scan_en change window, flat, both corners
# ============================================================================
# usage: scripts/check_scan_enable.sh                   window of the SDC
#        scripts/check_scan_enable.sh EARLIEST LATEST   another window (ns)
set -uo pipefail
cd "$(dirname "$0")/.."

export IBOC_CORE_OUT=${IBOC_CORE_OUT:-build/signoff/iboc_core}
export IBOC_CHIP_OUT=${IBOC_CHIP_OUT:-build/signoff/iboc_chip}
out=${CHECKS_OUT:-build/checks}/scan_enable
threads=${CHECKS_THREADS:-4}
[ "$threads" -gt 2 ] && threads=2
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status

if [ $# -eq 2 ]; then
    export IBOC_SCAN_ENABLE_WINDOW="$1 $2"
elif [ $# -ne 0 ]; then
    echo "SCAN_EN FAIL: usage: $0 [EARLIEST LATEST]"
    exit 1
fi

# one sta session per corner
for corner in slow fast; do
    echo "$corner"
done | xargs -P "$threads" -I{} bash -c '
    IBOC_MODE=scan_enable IBOC_CORNER=$1 timeout 3600 \
        sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl > "$2/$1.log" 2>&1
    echo $? > "$2/$1.status"
    ' _ {} "$out"

# Slack from scan_en
# A session that crashed, stopped early or printed an unreadable line fails.
reason=""
worst_setup=""
worst_hold=""
number='^-?[0-9]+\.[0-9]+$'
for corner in slow fast; do
    log=$out/$corner.log
    status=$(cat "$out/$corner.status" 2>/dev/null)
    # Bond pads have no Liberty view and stand as black boxes
    error=$(grep -h "^FLAT FAIL\|^Error\|black box" "$log" 2>/dev/null | grep -v "module bondpad_" | head -n 1)
    [ -z "$error" ] && error=$(grep -h "^ANNOTATION [1-9]" "$log" 2>/dev/null)
    [ -z "$error" ] && [ "$status" != 0 ] && error="session ended with status ${status:-unknown}"
    line=$(grep "^SCAN_EN $corner " "$log" 2>/dev/null)
    read -r _ _ _ earliest latest _ setup _ hold _ <<< "$line"
    if [ -z "$error" ] && ! [[ ${setup:-} =~ $number && ${hold:-} =~ $number ]]; then
        error="no readable SCAN_EN line"
    fi
    if [ -n "$error" ]; then
        echo "$corner: $error (see $log)"
        reason=${reason:-"$corner: $error"}
        continue
    fi
    grep "^SCAN_EN_EDGE $corner " "$log" | cut -d " " -f 2-
    echo "$corner: window $earliest to $latest ns, setup $setup ns, hold $hold ns"
    window="$earliest to $latest ns"
    worst_setup=$(awk -v a="$setup" -v b="${worst_setup:-$setup}" 'BEGIN { print (a < b ? a : b) }')
    worst_hold=$(awk -v a="$hold" -v b="${worst_hold:-$hold}" 'BEGIN { print (a < b ? a : b) }')
done
slack="window ${window:-unknown}, worst setup ${worst_setup:-none} ns, worst hold ${worst_hold:-none} ns"
if [ -z "$reason" ] && awk -v a="$worst_setup" -v b="$worst_hold" 'BEGIN { exit !(a < 0 || b < 0) }'; then
    reason="negative slack, $slack"
fi

# Verdict
if [ -n "$reason" ]; then
    echo "SCAN_EN FAIL: $reason"
    exit 1
fi
echo "SCAN_EN PASS: $slack"
