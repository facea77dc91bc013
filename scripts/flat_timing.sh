#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing of both levels, every mode and corner
# ============================================================================
# usage: scripts/flat_timing.sh            slack in every mode and corner
#        scripts/flat_timing.sh insertion  fe_clk insertion, func at slow
set -uo pipefail
cd "$(dirname "$0")/.."

export IBOC_CORE_OUT=${IBOC_CORE_OUT:-build/signoff/iboc_core}
export IBOC_CHIP_OUT=${IBOC_CHIP_OUT:-build/signoff/iboc_chip}
out=${CHECKS_OUT:-build/checks}/flat
threads=${CHECKS_THREADS:-4}
insertion_limit=3.5
mkdir -p "$out"
rm -f "$out"/*.log

if [ "${1:-}" = insertion ]; then
    sessions="func:slow"
else
    sessions="func:slow func:fast shift:slow shift:fast capture:slow capture:fast"
fi

# one sta session per mode and corner
for session in $sessions; do
    echo "$session"
done | xargs -P "$threads" -I{} bash -c '
    mode=${1%:*}
    corner=${1#*:}
    IBOC_MODE=$mode IBOC_CORNER=$corner timeout 3600 \
        sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl > "$2/${mode}_$corner.log" 2>&1
    ' _ {} "$out"

# Slack
# A session that stopped early has no SLACK line and fails.
check=FLAT
[ "${1:-}" = insertion ] && check=INSERTION
reason=""
worst_setup=""
worst_hold=""
printf "%-8s %-5s %10s %10s %10s %10s\n" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"
for session in $sessions; do
    mode=${session%:*}
    corner=${session#*:}
    log=$out/${mode}_$corner.log
    # Bond pads have no Liberty view and stand as black boxes
    error=$(grep -h "^FLAT FAIL\|^Error\|black box" "$log" | grep -v "module bondpad_" | head -n 1)
    [ -z "$error" ] && error=$(grep -h "^ANNOTATION [1-9]" "$log")
    line=$(grep "^SLACK $mode $corner " "$log")
    if [ -n "$error" ] || [ -z "$line" ]; then
        echo "$mode $corner: ${error:-no slack} (see $log)"
        reason=${reason:-"$mode $corner: ${error:-no slack}"}
        continue
    fi
    read -r _ _ _ _ setup_wns setup_tns _ hold_wns hold_tns <<< "$line"
    printf "%-8s %-5s %10s %10s %10s %10s\n" "$mode" "$corner" "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns"
    worst_setup=$(awk -v a="$setup_wns" -v b="${worst_setup:-$setup_wns}" 'BEGIN { print (a < b ? a : b) }')
    worst_hold=$(awk -v a="$hold_wns" -v b="${worst_hold:-$hold_wns}" 'BEGIN { print (a < b ? a : b) }')
done
slack="worst setup ${worst_setup:-none} ns, worst hold ${worst_hold:-none} ns"
if [ $check = FLAT ] && [ -z "$reason" ] && awk -v a="$worst_setup" -v b="$worst_hold" 'BEGIN { exit !(a < 0 || b < 0) }'; then
    reason="negative slack, $slack"
fi

# fe_clk insertion
line=$(grep "^INSERTION fe_clk slow " "$out/func_slow.log")
insertion="no fe_clk insertion in $out/func_slow.log"
if [ -n "$line" ]; then
    read -r _ _ _ latest count pin <<< "$line"
    echo "fe_clk insertion $latest ns at $pin, over $count registers"
    insertion="fe_clk insertion $latest ns, limit $insertion_limit ns"
fi
if [ $check = INSERTION ] && { [ -z "$line" ] || awk -v a="$latest" -v b="$insertion_limit" 'BEGIN { exit !(a > b) }'; }; then
    reason=${reason:-"$insertion"}
fi

# Verdict
if [ -n "$reason" ]; then
    echo "$check FAIL: $reason"
    exit 1
fi
[ $check = FLAT ] && echo "FLAT PASS: $slack" || echo "INSERTION PASS: $insertion"
