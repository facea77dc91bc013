# =============================================================================
# back.mk  Combiner, equalizer, demapper and soft-bit output unit tests
# =============================================================================

BACK_UNIT := tb/unit/back
BACK_BUILD := build/unit/back
BACK_SEED ?= 1
BACK_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

BACK_MACROS := \
    $(BACK_SRAM_MODELS)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
    $(BACK_SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $(BACK_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

BACK_RTL_comb := rtl/iboc_comb.v
BACK_RTL_eq := rtl/iboc_eq.v rtl/iboc_sram_2048x64.v
BACK_RTL_demap := rtl/iboc_demap.v
BACK_RTL_sb := rtl/iboc_sb_tx.v rtl/iboc_sram_256x32.v
BACK_RTL_chain := rtl/iboc_comb.v rtl/iboc_eq.v rtl/iboc_demap.v rtl/iboc_sb_tx.v \
    rtl/iboc_sram_2048x64.v rtl/iboc_sram_256x32.v

BACK_TESTS := comb eq demap sb chain

.PHONY: back-test back-lint $(addprefix back-test-,$(BACK_TESTS))

back-test: $(addprefix back-test-,$(BACK_TESTS))

$(BACK_BUILD)/%/vectors_$(BACK_SEED)/count.txt: $(BACK_UNIT)/back_vectors.py model/iboc_model.py
	python3 $(BACK_UNIT)/back_vectors.py --test $* --output $(BACK_BUILD)/$*/vectors_$(BACK_SEED) --seed $(BACK_SEED)

$(addprefix back-test-,$(BACK_TESTS)): back-test-%: $(BACK_BUILD)/%/vectors_$(BACK_SEED)/count.txt
	rm -rf $(BACK_BUILD)/$*/obj
	verilator --binary --timing -j 2 --top-module tb_$* \
	    --x-assign unique --x-initial unique +define+FUNCTIONAL -Wno-fatal \
	    --Mdir $(BACK_BUILD)/$*/obj -o tb_$* \
	    $(BACK_UNIT)/tb_$*.sv $(BACK_RTL_$*) $(BACK_MACROS) > $(BACK_BUILD)/$*/build.log 2>&1 \
	    || { tail -40 $(BACK_BUILD)/$*/build.log; exit 1; }
	$(BACK_BUILD)/$*/obj/tb_$* +vectors=$(BACK_BUILD)/$*/vectors_$(BACK_SEED) +verilator+seed+$(BACK_SEED) \
	    +verilator+rand+reset+2 | tee $(BACK_BUILD)/$*/sim.log
	grep -q "TEST PASS" $(BACK_BUILD)/$*/sim.log

# Lint findings in rtl/ fail the target. Unused low bits after a rounding
# shift are expected and not reported.
BACK_LINT_TOPS := comb:iboc_comb eq:iboc_eq demap:iboc_demap sb:iboc_sb_tx

back-lint:
	mkdir -p $(BACK_BUILD)
	rm -f $(BACK_BUILD)/lint.log
	for pair in $(BACK_LINT_TOPS); do \
	    unit=$${pair%%:*}; top=$${pair##*:}; \
	    case $$unit in comb) files="$(BACK_RTL_comb)";; eq) files="$(BACK_RTL_eq)";; \
	        demap) files="$(BACK_RTL_demap)";; sb) files="$(BACK_RTL_sb)";; esac; \
	    verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-fatal +define+FUNCTIONAL --top-module $$top \
	        $$files $(BACK_MACROS) 2>&1 | grep "^%.*rtl/" >> $(BACK_BUILD)/lint.log; \
	done; true
	cat $(BACK_BUILD)/lint.log
	test ! -s $(BACK_BUILD)/lint.log
