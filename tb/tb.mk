# ============================================================================
# tb.mk : chip testbench builds and runs under Verilator
# ============================================================================

TB_DIR       ?= build/tb
TB_OBJ       ?= $(TB_DIR)/obj
TB_LOGS      ?= $(TB_DIR)/logs
TB_BIN       := $(TB_OBJ)/Viboc_tb
TB_THREADS   ?= 2
TB_PERIOD    ?= 11.111
TB_BENCH     := tb/iboc_tb.sv

# The probe binds into the RTL hierarchy, so only this build takes it.
# Sign-off builds the bench alone, for netlists as well.
TB_PROBES    ?= tb/iboc_ofs_probe.sv

# design and kit models
TB_DESIGN    ?= $(wildcard rtl/*.v)
TB_KIT       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
TB_MODELS    ?= $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
                $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(TB_DIR)/kit_io.v \
                $(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

# The sign-off plusargs entries, commas for spaces, and then each case that
# sign-off runs only inside another run, alone.
TB_RUNS      ?= case=workload case=burst case=levels case=retune case=reject \
                case=fresh case=weakfresh case=resets case=spi \
                case=cutoff,framing=all test=scan,case=spi test=shiftfill \
                case=spiearly case=softbitcut case=jobcount case=offsetcut \
                case=retunerefused case=refusedorder case=offsetphase case=reportmark \
                case=fifopointer
TB_ARGS      ?= +case=spi
TB_EXTRA     ?=
TB_VFLAGS    ?=

# Flags follow the sign-off build: warnings stop nothing, registers start
# from Verilator's unique X values, and C++ is built at -O1.
TB_FLAGS     := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
                -DFUNCTIONAL --x-initial unique --x-assign unique -j $(TB_THREADS) \
                -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE="

.PHONY: tb-build tb-run tb-all tb-clean

tb-build: $(TB_BIN)

# The kit's pad models declare every pad inout, which Verilator refuses on
# an input port, so a copy with Liberty's directions is made for the build.
$(TB_DIR)/kit_io.v: $(TB_KIT)/sg13g2_io/verilog/sg13g2_io.v
	@mkdir -p $(TB_DIR)
	sed -e '/^module sg13g2_IOPadIn /,/^endmodule/s/inout pad;/input pad;/' \
	    -e '/^module sg13g2_IOPad\(Tri\)\{0,1\}Out/,/^endmodule/s/inout pad;/output pad;/' $< > $@

$(TB_BIN): $(TB_BENCH) $(TB_PROBES) $(TB_DESIGN) $(TB_DIR)/kit_io.v
	@mkdir -p $(TB_OBJ)
	verilator $(TB_FLAGS) $(TB_VFLAGS) --top-module iboc_tb --Mdir $(TB_OBJ) -o Viboc_tb \
	    $(TB_BENCH) $(TB_PROBES) $(TB_DESIGN) $(TB_MODELS) > $(TB_DIR)/build.log 2>&1 \
	    || { grep -m 5 '%Error' $(TB_DIR)/build.log; exit 1; }

# one run: make tb-run TB_ARGS="+case=burst"
tb-run: $(TB_BIN)
	$(TB_BIN) +verilator+seed+1 $(TB_ARGS) $(TB_EXTRA) +period_ns=$(TB_PERIOD)

# every run, with its verdict and processor time
tb-all: $(TB_BIN)
	@mkdir -p $(TB_LOGS)
	@status=0; \
	for run in $(TB_RUNS); do \
	    args="+$$(echo $$run | sed 's/,/ +/g')"; \
	    log=$(TB_LOGS)/$$(echo $$run | tr '=' '-' | tr ',' '_').log; \
	    $(TB_BIN) +verilator+seed+1 $$args $(TB_EXTRA) +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	    printf '%-24s %6s s  %s\n' "$$run" "$${seconds:-?}" "$${verdict:-no verdict}"; \
	    case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status

tb-clean:
	rm -rf $(TB_OBJ) $(TB_LOGS) $(TB_DIR)/build.log
