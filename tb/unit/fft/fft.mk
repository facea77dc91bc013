# =============================================================================
# fft.mk  FFT unit test at FFT_MULTS 2, 3 and 4
# =============================================================================

FFT_UNIT := tb/unit/fft
FFT_BUILD := build/unit/fft
FFT_VECTORS = $(FFT_BUILD)/vectors_$(FFT_SEED)
FFT_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

FFT_RTL := \
    rtl/iboc_fft.v \
    rtl/iboc_fft_addr.v \
    rtl/iboc_fft_butterfly.v \
    rtl/iboc_fft_cmul.v \
    rtl/iboc_fft_frames.v \
    rtl/iboc_fft_twiddle.v \
    rtl/iboc_sram_256x48.v \
    rtl/iboc_sram_256x32.v

FFT_MACROS := \
    $(FFT_SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $(FFT_SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $(FFT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

FFT_SEED ?= 1

.PHONY: fft-test fft-test-2 fft-test-3 fft-test-4

fft-test: fft-test-2 fft-test-3 fft-test-4

$(FFT_VECTORS)/jobs.hex: $(FFT_UNIT)/fft_vectors.py model/iboc_model.py
	python3 $(FFT_UNIT)/fft_vectors.py --output $(FFT_VECTORS) --seed $(FFT_SEED)

fft-test-2 fft-test-3 fft-test-4: fft-test-%: $(FFT_VECTORS)/jobs.hex
	rm -rf $(FFT_BUILD)/mults_$*
	verilator --binary --timing -j 2 --top-module tb_fft -GFFT_MULTS=$* \
	    --x-assign unique --x-initial unique +define+FUNCTIONAL \
	    --Mdir $(FFT_BUILD)/mults_$* -o tb_fft \
	    $(FFT_UNIT)/tb_fft.sv $(FFT_RTL) $(FFT_MACROS) > $(FFT_BUILD)/build_$*.log 2>&1 \
	    || { tail -40 $(FFT_BUILD)/build_$*.log; exit 1; }
	$(FFT_BUILD)/mults_$*/tb_fft +vectors=$(FFT_VECTORS) +verilator+seed+$(FFT_SEED) \
	    +verilator+rand+reset+2 | tee $(FFT_BUILD)/sim_$*.log
	grep -q "^FFT TEST PASS" $(FFT_BUILD)/sim_$*.log

# quick synthesis and longest path
.PHONY: fft-synth-2 fft-synth-3 fft-synth-4

fft-synth-2 fft-synth-3 fft-synth-4: fft-synth-%:
	mkdir -p $(FFT_BUILD)/synth_$*
	FFT_MULTS=$* FFT_SYNTH_DIR=$(FFT_BUILD)/synth_$* yosys -q -c $(FFT_UNIT)/fft_synth.tcl \
	    -l $(FFT_BUILD)/synth_$*/yosys.log
	FFT_SYNTH_DIR=$(FFT_BUILD)/synth_$* sta -no_init -exit $(FFT_UNIT)/fft_sta.tcl \
	    > $(FFT_BUILD)/synth_$*/sta.log 2>&1
	grep -E "cells|Chip area" $(FFT_BUILD)/synth_$*/stat.txt | head -3
	grep -E "^wns|^tns" $(FFT_BUILD)/synth_$*/timing.txt
	grep -E "slack" $(FFT_BUILD)/synth_$*/timing_multiplier.txt
