#!/bin/sh
# ============================================================================
# mutate.sh : a survivor's change on a copy of its RTL
# ============================================================================

# usage: mutate.sh RUN RTL_DIR OUT_DIR
# Writes the copy, with the suffix _mutant on its module, and prints the
# proof script, the state listing, the unit's path in the miter and any
# register left out of the pairing.
set -eu
run=$1
rtl=$2
out=$3
unpaired=
path=original
mkdir -p "$out"

case $run in
    m26_scan_tie)
        proof=m26_scan_tie
        state=tcu
        file=iboc_tcu.v
        edit='/u_scan_mux_2 /s/\.scan (scan_out\[2\])/.scan (1'"'"'b0)/'
        ;;
    m105_word_clear)
        proof=m105_word_clear
        state=fft
        file=iboc_fft.v
        edit='/if (job_ready) begin/,/end/{/word <= 8.d0;/d;}'
        ;;
    m106_first_stage_reset)
        # The proof script removes the reset, as a text edit cannot.
        proof=m106_first_stage_reset
        state=fft
        file=iboc_fft.v
        edit=
        unpaired=first_stage
        ;;
    m31_step_round)
        # Bit 4 of the difference is set before the rounding constant is
        # added. No carry leaves it, so only the unused low bits change.
        proof=m31_step_round
        state=eq
        path=original.u_eq
        file=iboc_eq.v
        edit='s/? {product_3\[32\], product_3} - {product_4\[32\], product_4} + 34.d524288 :/? (({product_3[32], product_3} - {product_4[32], product_4}) | 34'"'"'d16) + 34'"'"'d524288 :/'
        ;;
    m95_pack_header)
        proof=m95_pack_header
        state=sb_tx
        path=original.u_sb_tx
        file=iboc_sb_tx.v
        edit='s/^\(\s*\)pack_word\[15:0\] <= {sbw_count, 1.b0, sbw_slot};/\1pack_word <= {sbw_valid ? pack_merged[31:16] : pack_word[31:16], sbw_count, 1'"'"'b0, sbw_slot};/'
        ;;
    back_invariants)
        proof=back_invariants
        state=none
        file=
        ;;

    # changes that reach an output, to see each miter fail
    control_scan_mux)
        proof=m26_scan_tie
        state=tcu
        file=iboc_tcu.v
        edit='/u_scan_mux_2 /s/\.scan (scan_out\[2\])/.scan (1'"'"'b1)/'
        ;;
    control_first_stage)
        proof=m105_word_clear
        state=fft
        file=iboc_fft.v
        edit='/if (job_ready) begin/,/end/{/first_stage <= 1.b1;/d;}'
        ;;
    control_first_stage_start)
        # as m106, with first_stage also left clear at a job start
        proof=m106_first_stage_reset
        state=fft
        file=iboc_fft.v
        edit='/if (job_ready) begin/,/end/{/first_stage <= 1.b1;/d;}'
        unpaired=first_stage
        ;;
    control_step_round)
        # bit 19 instead, whose carry reaches the kept bits
        proof=m31_step_round
        state=eq
        path=original.u_eq
        file=iboc_eq.v
        edit='s/? {product_3\[32\], product_3} - {product_4\[32\], product_4} + 34.d524288 :/? (({product_3[32], product_3} - {product_4[32], product_4}) | 34'"'"'d524288) + 34'"'"'d524288 :/'
        ;;
    control_pack_header)
        proof=m95_pack_header
        state=sb_tx
        path=original.u_sb_tx
        file=iboc_sb_tx.v
        edit='s/pack_word\[15:0\] <= {sbw_count, 1.b0, sbw_slot};/pack_word[15:0] <= {sbw_count, 1'"'"'b1, sbw_slot};/'
        ;;
    *)
        echo "mutate.sh: unknown run $run" >&2
        exit 1
        ;;
esac

if [ -z "$file" ]; then
    echo $proof $state $path
    exit 0
fi

module=${file%.v}
sed -e "$edit" "$rtl/$file" > "$out/$file.edited"

# one line changed, none for a change made in the proof script
removed=$(diff "$rtl/$file" "$out/$file.edited" | grep -c '^<' || true)
expected=1
[ -n "$edit" ] || expected=0
if [ "$removed" -ne "$expected" ]; then
    echo "mutate.sh: $run changes $removed lines of $file, expected $expected" >&2
    exit 1
fi

sed -e "s/^module $module /module ${module}_mutant /" "$out/$file.edited" > "$out/${module}_mutant.v"
rm "$out/$file.edited"
grep -q "^module ${module}_mutant " "$out/${module}_mutant.v"
echo $proof $state $path $unpaired
