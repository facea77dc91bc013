# ============================================================================
# Makefile : Bellows-IBOC builds, tests and sign-off
# ============================================================================

SHELL      := /bin/bash
PDK_ROOT   ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python
export PDK_ROOT

.PHONY: signoff all test ci model-test cases chip-synth early signoff-ci \
        check-floorplan bench-fft4 signoff help

all: place chip-synth

help:
	@echo "make test        CI: model tests, bench, flow to global placement, early checks"
	@echo "make cases       regenerate tests/cases from the stimulus generator"
	@echo "make fft-test    FFT unit test at FFT_MULTS 2, 3 and 4"
	@echo "make tb-all      every bench run under Verilator"
	@echo "make bench-fft4  the chip bench with FFT_MULTS = 4"
	@echo "make prove-mutants  equivalence proofs of the surviving mutants"
	@echo "make place       iboc_core through detailed placement"
	@echo "make signoff     the core to GDS, the chip, sign-off of both levels and own checks"
	@echo "make signoff-shift   both shift variants whole"
	@echo "make signoff-record  both levels' recorded figures, before a release run"

include tb/tb.mk
include tb/unit/fft/fft.mk
include tb/unit/back/back.mk
include tb/unit/cr/cr.mk
include tb/unit/fe/fe.mk
include mk/flow.mk
include mk/checks.mk
include tb/scan/scan.mk
include mk/views.mk
include mk/chip.mk
include mk/handoff.mk
include tests/formal/formal.mk

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------
model-test:
	python3 -m pytest -q model

cases:
	python3 scripts/gen_cases.py

# ----------------------------------------------------------------------------
# Chip netlist (pads and the core as a block)
# ----------------------------------------------------------------------------
CHIP_SYNTH := build/chip/synth/iboc_chip.v

chip-synth: $(CHIP_SYNTH)

$(CHIP_SYNTH): rtl/iboc_chip.v rtl/iboc_core.v flow/iboc_chip/synth.ys
	@mkdir -p $(dir $@)
	yosys -q -l build/chip/synth/yosys.log -s flow/iboc_chip/synth.ys

# ----------------------------------------------------------------------------
# Sign-off runs for CI, each with its own output folder
# ----------------------------------------------------------------------------
CI_CHECKS ?= lock,design,bench,mutants,coverage

signoff-ci:
	signoff run signoff/iboc_core.toml --only $(CI_CHECKS) --out build/signoff/ci_iboc_core
	signoff run signoff/iboc_chip.toml --only $(CI_CHECKS) --out build/signoff/ci_iboc_chip

early: global_place chip-synth
	signoff run signoff/iboc_core.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb
	signoff run signoff/iboc_chip.toml --early $(CHIP_SYNTH)

test ci: model-test test-antenna prove-mutants signoff-ci flow-ci early

# ----------------------------------------------------------------------------
# Both levels to GDS, then their sign-off
# ----------------------------------------------------------------------------
# Each step runs even after a failure; the exit status reports any.
views-abstract: final

SIGNOFF_ARGS        ?=
SIGNOFF_JOBS        ?= 6
SIGNOFF_OWN_CHECKS  ?= $(filter-out check-shift-ir,$(OWN_CHECKS))

# The shift variants differ from their levels only in the workload, so
# make signoff runs their power and IR alone (SIGNOFF PARTIAL): the core's
# beside the core's whole run, and the chip's beside the chip's whole run,
# whose lvs and drc hold the whole chip in signoff's own process (45 GB),
# with the scan simulation. A partial core run gives the chip's shift run
# the core's functional power. make signoff-shift runs both variants whole.
.PHONY: signoff-core signoff-core-shift signoff-chip signoff-chip-shift signoff-own-checks \
        signoff-chip-checks signoff-scan-sim signoff-core-shift-partial signoff-chip-shift-partial \
        signoff-shift signoff-record

signoff: final views chip chip-image
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target signoff-core signoff-core-shift-partial || status=1; \
	$(MAKE) --no-print-directory -k -j 3 --output-sync=target signoff-chip-checks signoff-scan-sim \
	  signoff-chip-shift-partial || status=1; \
	exit $$status

signoff-chip-checks:
	@status=0; \
	$(MAKE) --no-print-directory signoff-chip || status=1; \
	$(MAKE) --no-print-directory signoff-own-checks || status=1; \
	exit $$status

signoff-core-shift-partial:
	signoff run signoff/iboc_core_shift.toml --only power,ir --out build/signoff/iboc_core_shift

signoff-chip-shift-partial:
	signoff run signoff/iboc_chip_shift.toml --only power,ir --out build/signoff/iboc_chip_shift

# Both shift variants whole, core first
signoff-shift: final views chip
	@status=0; \
	$(MAKE) --no-print-directory signoff-core-shift || status=1; \
	$(MAKE) --no-print-directory signoff-chip-shift || status=1; \
	exit $$status

# A release run compares its figures with runs/signoff.csv, which only a
# run of its own may write: these checks give every recorded figure.
RECORD_CHECKS ?= bench,size,placement,constrained,sdc,exceptions,slack,power,routing

signoff-record: final views chip
	@status=0; \
	signoff run signoff/iboc_core.toml -j $(SIGNOFF_JOBS) --record --only $(RECORD_CHECKS) \
	  --out build/signoff/record_iboc_core || status=1; \
	signoff run signoff/iboc_chip.toml -j $(SIGNOFF_JOBS) --record --only $(RECORD_CHECKS) \
	  --out build/signoff/record_iboc_chip || status=1; \
	exit $$status

signoff-core:
	signoff run signoff/iboc_core.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/iboc_core

signoff-core-shift:
	signoff run signoff/iboc_core_shift.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/iboc_core_shift

signoff-chip:
	signoff run signoff/iboc_chip.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/iboc_chip

signoff-chip-shift:
	signoff run signoff/iboc_chip_shift.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/iboc_chip_shift

signoff-scan-sim:
	$(MAKE) --no-print-directory scan-sim

signoff-own-checks:
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(SIGNOFF_OWN_CHECKS)"

# ----------------------------------------------------------------------------
# The chip bench at the large end of the FFT (four real multipliers)
# ----------------------------------------------------------------------------
# The bench may not override parameters, so a copy of the RTL with the
# other default is built under build/.
FFT4_RTL := build/fft4/rtl

bench-fft4:
	rm -rf $(FFT4_RTL) && mkdir -p $(FFT4_RTL)
	cp rtl/*.v $(FFT4_RTL)/
	sed -i 's/parameter FFT_MULTS = 2/parameter FFT_MULTS = 4/' $(FFT4_RTL)/iboc_core.v
	grep -q 'parameter FFT_MULTS = 4' $(FFT4_RTL)/iboc_core.v
	$(MAKE) --no-print-directory tb-all TB_DIR=build/fft4/tb \
	    TB_DESIGN="$(addprefix $(FFT4_RTL)/,$(notdir $(sort $(wildcard rtl/*.v))))"
