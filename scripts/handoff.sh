#!/usr/bin/env bash
# ==============================================================================
# handoff.sh -- hand-off views of both levels, read back once
# ==============================================================================
# usage: HANDOFF_* variables as mk/handoff.mk sets them, then scripts/handoff.sh
set -uo pipefail
cd "$(dirname "$0")/.."

out=${HANDOFF_DIR:?}
work=${HANDOFF_WORK:?}
threads=${HANDOFF_THREADS:-2}
corners="slow typ fast"
modes="func shift capture"

fail() {
    echo "HANDOFF FAIL: $1"
    exit 1
}

# ------------------------------------------------------------------------------
# Views taken as built
# ------------------------------------------------------------------------------

rm -rf "$out" "$work"
mkdir -p "$out/iboc_core" "$out/iboc_chip" "$work"

declare -A copies=(
    [iboc_core/iboc_core.gds]=$HANDOFF_CORE_GDS
    [iboc_core/iboc_core.lef]=$HANDOFF_VIEWS/iboc_core.lef
    [iboc_chip/iboc_chip.gds]=$HANDOFF_CHIP_GDS
)
for corner in $corners; do
    copies[iboc_core/iboc_core_$corner.lib]=$HANDOFF_VIEWS/iboc_core_$corner.lib
done
for view in "${!copies[@]}"; do
    cp "${copies[$view]}" "$out/$view" || fail "no ${copies[$view]} for $view"
done

# ------------------------------------------------------------------------------
# Netlists and corner SPEF from the final databases
# ------------------------------------------------------------------------------

declare -A databases=([iboc_core]=$HANDOFF_CORE_ODB [iboc_chip]=$HANDOFF_CHIP_ODB)
for level in iboc_core iboc_chip; do
    [ -f "${databases[$level]}" ] || fail "no database ${databases[$level]} for $level"
    IBOC_HANDOFF_ODB=${databases[$level]} IBOC_HANDOFF_PREFIX=$out/$level/$level IBOC_HANDOFF_LAYOUT=$work/$level.layout \
        openroad -no_init -exit -threads "$threads" scripts/handoff_write.tcl > "$work/write_$level.log" 2>&1 \
        || fail "writing the $level views stopped, see $work/write_$level.log"
    if grep -n '^\[ERROR\|^Error' "$work/write_$level.log"; then
        fail "writing the $level views, see $work/write_$level.log"
    fi
done

# ------------------------------------------------------------------------------
# Sessions, at most $threads at once
# ------------------------------------------------------------------------------

# Each session writes NAME.log and its exit status to NAME.status
running=0
session() {
    local name=$1
    shift
    ( env "$@" > "$work/$name.log" 2>&1; echo $? > "$work/$name.status" ) &
    running=$((running + 1))
    if [ $running -ge "$threads" ]; then
        wait -n
        running=$((running - 1))
    fi
}

# Liberty of a level and corner; the chip's view of the core is the one handed off
libs() {
    local name=HANDOFF_LIBS_$1_$2
    if [ "$1" = iboc_chip ]; then
        echo "${!name} $out/iboc_core/iboc_core_$2.lib"
    else
        echo "${!name}"
    fi
}

# SDC per mode, resolved on the slow corner
for level in iboc_core iboc_chip; do
    for mode in $modes; do
        extra=""
        [ "$level" = iboc_core ] && extra=${HANDOFF_CORE_EXTRA_SDC:-}
        session "sdc_${level}_$mode" IBOC_HANDOFF_TOP=$level IBOC_HANDOFF_MODE=$mode IBOC_HANDOFF_EXTRA_SDC="$extra" \
            IBOC_HANDOFF_LIBS="$(libs $level slow)" IBOC_HANDOFF_NETLIST="$out/$level/$level.v" \
            IBOC_HANDOFF_SPEF="$out/$level/${level}_slow.spef" IBOC_HANDOFF_SDC="$out/$level/$level.$mode.sdc" \
            sta -no_init -no_splash -exit scripts/handoff_sdc.tcl
    done
done
wait
running=0
for level in iboc_core iboc_chip; do
    for mode in $modes; do
        name=sdc_${level}_$mode
        if [ "$(cat "$work/$name.status")" != 0 ] || ! grep -q '^TIMING ' "$work/$name.log" \
            || grep -qE '^(Warning|Error)' "$work/$name.log"; then
            fail "the $level $mode SDC was not written cleanly, see $work/$name.log"
        fi
    done
done

# ------------------------------------------------------------------------------
# Every view present
# ------------------------------------------------------------------------------

expected="iboc_core/iboc_core.gds iboc_core/iboc_core.lef iboc_chip/iboc_chip.gds"
for level in iboc_core iboc_chip; do
    expected+=" $level/$level.v $level/$level.pg.v"
    for corner in $corners; do
        expected+=" $level/${level}_$corner.spef"
    done
    for mode in $modes; do
        expected+=" $level/$level.$mode.sdc"
    done
done
for corner in $corners; do
    expected+=" iboc_core/iboc_core_$corner.lib"
done
for view in $expected; do
    [ -s "$out/$view" ] || fail "$out/$view is missing or empty"
done

# ------------------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------------------

# OpenSTA: each netlist at each corner with its SPEF and one mode's SDC
for level in iboc_core iboc_chip; do
    for corner in $corners; do
        for mode in $modes; do
            session "sta_${level}_${corner}_$mode" IBOC_HANDOFF_TOP=$level IBOC_HANDOFF_LIBS="$(libs $level $corner)" \
                IBOC_HANDOFF_NETLIST="$out/$level/$level.v" IBOC_HANDOFF_SPEF="$out/$level/${level}_$corner.spef" \
                IBOC_HANDOFF_SDC="$out/$level/$level.$mode.sdc" \
                sta -no_init -no_splash -exit scripts/handoff_check.tcl
        done
    done
    session "sta_${level}_pg" IBOC_HANDOFF_TOP=$level IBOC_HANDOFF_LIBS="$(libs $level slow)" \
        IBOC_HANDOFF_NETLIST="$out/$level/$level.pg.v" sta -no_init -no_splash -exit scripts/handoff_check.tcl
done

# KLayout: each GDS and the LEF against the figures of their database
session layout_iboc_core "$PYTHON_EXE" scripts/handoff_layout.py --expect "$work/iboc_core.layout" \
    --gds "$out/iboc_core/iboc_core.gds" --lef "$out/iboc_core/iboc_core.lef"
session layout_iboc_chip "$PYTHON_EXE" scripts/handoff_layout.py --expect "$work/iboc_chip.layout" \
    --gds "$out/iboc_chip/iboc_chip.gds" --sealed
wait

# Verdicts
# A session passes on exit status 0, a READBACK PASS line and no warning.
# The supply netlists alone may name supply pins that Liberty leaves out.
status=0
for log in "$work"/sta_*.log "$work"/layout_*.log; do
    name=$(basename "$log" .log)
    warnings=$(grep -E '^(Warning|Error|\[WARNING|\[ERROR)' "$log")
    if [[ $name == *_pg ]]; then
        warnings=$(grep -vE 'port (VDD|VSS|vdd|vss|iovdd|iovss|VDD!|VDDARRAY!|VSS!) not found' <<< "$warnings")
    fi
    if [ "$(cat "$work/$name.status")" != 0 ] || [ -n "$warnings" ] || ! grep -q '^READBACK PASS' "$log"; then
        echo "FAIL $name: $(grep -h '^READBACK FAIL' "$log" | head -n 1)${warnings:+ $(head -n 1 <<< "$warnings")} (see $log)"
        status=1
        continue
    fi
    echo "PASS $name: $(grep '^READBACK PASS' "$log" | sed 's/^READBACK PASS: //' | paste -sd ';')"
done

# The slow read-back must time each mode as the sign-off SDC did
for level in iboc_core iboc_chip; do
    for mode in $modes; do
        source=$(grep '^TIMING ' "$work/sdc_${level}_$mode.log")
        readback=$(grep '^TIMING ' "$work/sta_${level}_slow_$mode.log")
        if ! awk -v a="$source" -v b="$readback" 'BEGIN { split(a, x); split(b, y);
                exit !(x[2] == y[2] && (x[3] - y[3])^2 < 1e-6 && (x[4] - y[4])^2 < 1e-6) }'; then
            echo "FAIL $level $mode: the written SDC times as '${readback#TIMING }', the project's as '${source#TIMING }'"
            status=1
        fi
    done
done
[ $status -eq 0 ] || fail "read-back, see above"

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

commit=$(GIT_OPTIONAL_LOCKS=0 git rev-parse HEAD) || fail "no commit"
GIT_OPTIONAL_LOCKS=0 git diff --quiet HEAD -- || commit+=-dirty
{
    printf "file\tbytes\tsha256\tcommit\trun\n"
    (cd "$out" && find . -type f | sed 's|^\./||' | sort) | while read -r view; do
        printf "%s\t%s\t%s\t%s\t%s\n" "$view" "$(stat -c %s "$out/$view")" \
            "$(sha256sum "$out/$view" | cut -d' ' -f1)" "$commit" "$HANDOFF_RUN"
    done
} > "$work/MANIFEST.tsv" && mv "$work/MANIFEST.tsv" "$out/MANIFEST.tsv" || fail "no manifest"
echo "HANDOFF PASS: $(($(wc -l < "$out/MANIFEST.tsv") - 1)) files in $out, commit $commit, run $HANDOFF_RUN"
