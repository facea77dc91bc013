# ============================================================================
# formal.mk : equivalence proofs of surviving mutants
# ============================================================================

FORMAL_DIR     ?= build/formal
FORMAL_SRC     := tests/formal
FORMAL_RUNS    ?= m26_scan_tie m105_word_clear back_invariants m31_step_round \
                  m95_pack_header m106_first_stage_reset
FORMAL_TIMEOUT ?= 900

.PHONY: prove-mutants

# Each run pairs the unit with a copy that carries one survivor's change
# and proves by k-induction that outputs and state agree from a start of
# zeros. Only PASS in sby's status counts.
prove-mutants:
	@mkdir -p $(FORMAL_DIR)
	@status=0; \
	for run in $(FORMAL_RUNS); do \
	    work=$(abspath $(FORMAL_DIR))/$$run; \
	    rm -rf $$work; mkdir -p $$work; \
	    subst="s|@FORMAL@|$(CURDIR)/$(FORMAL_SRC)|g; s|@RTL@|$(CURDIR)/rtl|g; s|@WORK@|$$work|g"; \
	    if ! setup=$$(sh $(FORMAL_SRC)/mutate.sh $$run rtl $$work); then \
	        printf '%-26s %s\n' "$$run" "ERROR no mutant"; status=1; continue; \
	    fi; \
	    set -- $$setup; proof=$$1; state=$$2; path=$$3; shift 3; \
	    if [ "$$state" = none ]; then \
	        : > $$work/state.svh; \
	    elif ! sed "$$subst" $(FORMAL_SRC)/$${state}_state.ys > $$work/state.ys \
	       || ! yosys -q -l $$work/state.log -s $$work/state.ys > /dev/null 2>&1 \
	       || ! python3 $(FORMAL_SRC)/state_asserts.py --original $$path $$work/state.txt $$work/state.svh "$$@" > /dev/null; then \
	        printf '%-26s %s\n' "$$run" "ERROR no state list"; status=1; continue; \
	    fi; \
	    sed "$$subst" $(FORMAL_SRC)/$$proof.sby > $$work/proof.sby; \
	    start=$$(date +%s); \
	    (cd $$work && timeout $(FORMAL_TIMEOUT) sby -f proof.sby > sby.log 2>&1); \
	    verdict=$$(cut -d' ' -f1 $$work/proof/status 2>/dev/null); \
	    printf '%-26s %-8s %4d s  %s\n' "$$run" "$${verdict:-NONE}" $$(( $$(date +%s) - start )) \
	        "$$(grep -m1 -o 'successful proof by k-induction\|failed assertion.*\|Reached TIMEOUT.*' $$work/sby.log)"; \
	    [ "$$verdict" = PASS ] || status=1; \
	done; \
	exit $$status
