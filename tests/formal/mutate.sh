#!/bin/sh
# ============================================================================
# mutate.sh : a survivor's change on a copy of its RTL
# ============================================================================

# usage: mutate.sh RUN RTL_DIR OUT_DIR
# Writes the copy, with the suffix _mutant on its module and on any parent
# unit that instantiates it, and prints the proof script, the state
# listing, the unit's path in the miter and any register left out of the
# pairing.
set -eu
run=$1
rtl=$2
out=$3
unpaired=
path=original
parent=
changed=1
mkdir -p "$out"

# The queue registers share the compares of one case, so survivor 19 and
# its control give queue_entry_0 an always block of its own in the copy.
# $1 is its commit compare, $2 the condition on its load.
queue_entry_0_apart() {
    cat > "$out/queue_entry_0.v" <<EOF

// queue_entry_0 apart from the other queue registers
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        queue_entry_0 <= 10'd0;
    end else begin
        case (1'b1)
            $1: begin
                if ($2) begin
                    queue_entry_0 <= commit_entry;
                end
            end
            {input_done, in_commit} == 2'b10: begin
                queue_entry_0 <= queue_entry_1;
            end
            {input_done, in_commit} == 2'b11: begin
                if (queue_valid_1) begin
                    queue_entry_0 <= queue_entry_1;
                end else begin
                    queue_entry_0 <= commit_entry;
                end
            end
            default: begin
            end
        endcase
    end
end
EOF
    printf '%s\n' "/^\s*queue_entry_0 <= /d; /^assign commit_entry = /r $out/queue_entry_0.v"
}

case $run in
    m26_scan_tie)
        proof=m26_scan_tie
        state=tcu
        file=iboc_tcu.v
        edit='/u_scan_mux_2 /s/\.scan (scan_out\[2\])/.scan (1'"'"'b0)/'
        ;;
    m104_first_stage_reset)
        # The proof script removes the reset, as a text edit cannot.
        proof=m104_first_stage_reset
        state=fft
        file=iboc_fft.v
        edit=
        unpaired=first_stage
        ;;
    m105_word_clear)
        proof=m105_word_clear
        state=fft
        file=iboc_fft.v
        edit='/if (job_ready) begin/,/end/{/word <= 8.d0;/d;}'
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
    m113_pending_data)
        proof=m113_pending_data
        state=eq
        path=original.u_eq
        file=iboc_eq.v
        edit='/if (new_write \&\& (read_now || pending_valid)) begin/{N;s/if (new_write \&\& (read_now || pending_valid)) begin\(\n\s*pending_data <= new_wdata;\)/if (1'"'"'b1) begin\1/;}'
        unpaired=pending_data
        ;;
    m19_queue_entry)
        # The survivor ties in_commit to 1 at the 2'b01 compare of
        # queue_entry_0 alone, so an idle cycle loads it as a commit would.
        # Its 2'b10 and 2'b11 compares are cells of their own and keep the
        # real bit.
        proof=m19_queue_entry
        state=fft
        file=iboc_fft_frames.v
        parent=iboc_fft.v
        edit=$(queue_entry_0_apart "{input_done, 1'b1} == 2'b01" "!queue_valid_0")
        changed=5
        unpaired=u_frames.queue_entry_0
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
    control_pending_data)
        proof=m113_pending_data
        state=eq
        path=original.u_eq
        file=iboc_eq.v
        edit='s/^\(\s*\)pending_data <= new_wdata;/\1pending_data <= ~new_wdata;/'
        unpaired=pending_data
        ;;
    control_queue_entry)
        # as m19, with the load also while the head is valid
        proof=m19_queue_entry
        state=fft
        file=iboc_fft_frames.v
        parent=iboc_fft.v
        edit=$(queue_entry_0_apart "{input_done, 1'b1} == 2'b01" "1'b1")
        changed=5
        unpaired=u_frames.queue_entry_0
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

# one line changed or removed unless the run gives a count, none for a
# change made in the proof script
removed=$(diff "$rtl/$file" "$out/$file.edited" | grep -c '^<' || true)
expected=$changed
[ -n "$edit" ] || expected=0
if [ "$removed" -ne "$expected" ]; then
    echo "mutate.sh: $run changes $removed lines of $file, expected $expected" >&2
    exit 1
fi

sed -e "s/^module $module /module ${module}_mutant /" "$out/$file.edited" > "$out/${module}_mutant.v"
rm "$out/$file.edited"
grep -q "^module ${module}_mutant " "$out/${module}_mutant.v"

# parent unit around a mutant submodule
if [ -n "$parent" ]; then
    top=${parent%.v}
    sed -e "s/^module $top /module ${top}_mutant /" -e "s/^\(\s*\)$module /\1${module}_mutant /" \
        "$rtl/$parent" > "$out/${top}_mutant.v"
    grep -q "^module ${top}_mutant " "$out/${top}_mutant.v"
    grep -q "^\s*${module}_mutant " "$out/${top}_mutant.v"
fi
echo $proof $state $path $unpaired
