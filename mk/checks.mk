# ==============================================================================
# checks.mk -- the project's own sign-off checks beside signoff
# ==============================================================================

CHECKS_OUT      ?= build/checks
CHECKS_THREADS  ?= 4
CHECKS_CORE_ODB ?= build/flow/iboc_core/results/ihp-sg13g2/iboc_core/eco/6_final.odb
CHECKS_CHIP_ODB ?= build/flow/iboc_chip/results/ihp-sg13g2/iboc_chip/base/6_final.odb
CHECKS_SIGNOFF  ?= build/signoff
CHECKS_CORE_GDS ?= build/flow/iboc_core/results/ihp-sg13g2/iboc_core/eco/6_final_fill.gds
CHECKS_CHIP_GDS ?= build/flow/iboc_chip/results/ihp-sg13g2/iboc_chip/base/6_final.gds
CHECKS_GRT_ODB  ?= build/flow/iboc_core/results/ihp-sg13g2/iboc_core/base/5_1_grt.odb
CHECKS_CORE_OUT ?= $(CHECKS_SIGNOFF)/iboc_core
CHECKS_CHIP_OUT ?= $(CHECKS_SIGNOFF)/iboc_chip
CHECKS_RTL      ?= rtl
CHECKS_SHIFT    ?= iboc_core_shift iboc_chip_shift
CHECKS_FLAT_SDC ?= constraints/iboc_chip.flat.sdc
DETOUR_BOUND    ?= 0
PYTHON_EXE      ?= /opt/eda/bin/python
export CHECKS_OUT CHECKS_THREADS CHECKS_CORE_ODB CHECKS_CHIP_ODB CHECKS_SIGNOFF CHECKS_CORE_OUT \
       CHECKS_CHIP_OUT CHECKS_RTL CHECKS_SHIFT PYTHON_EXE
export IBOC_FLAT_EXTRA_SDC = $(CHECKS_FLAT_SDC)

OWN_CHECKS := check-reset check-utilization check-insertion check-hold-buffers \
              check-flat-timing check-scan-enable check-shift-ir check-detours \
              check-antenna-strict

.PHONY: own-checks test-antenna $(OWN_CHECKS)

# ------------------------------------------------------------------------------
# Each check alone
# ------------------------------------------------------------------------------

check-reset:
	scripts/reset_xcheck.sh $(CHECKS_RTL)

check-utilization:
	IBOC_CORE_ODB=$(CHECKS_CORE_ODB) IBOC_CHIP_ODB=$(CHECKS_CHIP_ODB) \
	  openroad -no_init -exit -threads 1 scripts/check_utilization.tcl

check-insertion:
	IBOC_CORE_OUT=$(CHECKS_CORE_OUT) IBOC_CHIP_OUT=$(CHECKS_CHIP_OUT) \
	  scripts/flat_timing.sh insertion

check-hold-buffers:
	IBOC_CORE_ODB=$(CHECKS_CORE_ODB) openroad -no_init -exit -threads 1 scripts/check_hold_buffers.tcl

check-flat-timing:
	IBOC_CORE_OUT=$(CHECKS_CORE_OUT) IBOC_CHIP_OUT=$(CHECKS_CHIP_OUT) \
	  scripts/flat_timing.sh

# scan_en window of the integration notes against every group clock.
# SCAN_ENABLE_WINDOW="EARLIEST LATEST" (ns) times another window instead.
SCAN_ENABLE_WINDOW ?=
check-scan-enable:
	IBOC_CORE_OUT=$(CHECKS_CORE_OUT) IBOC_CHIP_OUT=$(CHECKS_CHIP_OUT) \
	  scripts/check_scan_enable.sh $(SCAN_ENABLE_WINDOW)

# Nets of the core's global route over three times their span plus 100 um
check-detours:
	openroad -no_init -python -exit flow/scripts/count_detours.py $(CHECKS_GRT_ODB) $(DETOUR_BOUND)

# Antenna rule on the core's and the chip's GDS, a driver or diode counted
# only through the metal that joins it, SRAM and pad contents included
check-antenna-strict:
	@status=0; \
	$(PYTHON_EXE) scripts/check_antenna_strict.py $(CHECKS_CORE_GDS) iboc_core $(CHECKS_OUT)/antenna_core \
	  --threads $(CHECKS_THREADS) --odb $(CHECKS_CORE_ODB) || status=1; \
	$(PYTHON_EXE) scripts/check_antenna_strict.py $(CHECKS_CHIP_GDS) iboc_chip $(CHECKS_OUT)/antenna_chip \
	  --threads $(CHECKS_THREADS) --odb $(CHECKS_CHIP_ODB) || status=1; \
	if [ $$status = 0 ]; then echo "check-antenna-strict: PASS, core and chip"; \
	else echo "check-antenna-strict: FAIL, core or chip (see the lines above)"; fi; \
	exit $$status

# The strict antenna check on three small layouts of tests/antenna: it must
# fail on a diode joined only through Metal4, pass on one joined on Metal1,
# pass a ratio of about 210 as standing, and place a gate inside a placed
# cell in the top cell's coordinates.
ANTENNA_TEST_OUT ?= build/tests/antenna
test-antenna:
	@rm -rf $(ANTENNA_TEST_OUT) && mkdir -p $(ANTENNA_TEST_OUT)
	$(PYTHON_EXE) tests/antenna/make_cases.py $(ANTENNA_TEST_OUT)
	@if $(PYTHON_EXE) scripts/check_antenna_strict.py $(ANTENNA_TEST_OUT)/high.gds TOP $(ANTENNA_TEST_OUT)/high \
	    --threads 2 > $(ANTENNA_TEST_OUT)/high.txt 2>&1; then \
	  cat $(ANTENNA_TEST_OUT)/high.txt; echo "test-antenna: FAIL, the check passed high.gds"; exit 1; fi
	@grep -q "^FAIL   gate at (1.00, 0.50) in -: metal ratio 305.2 (Metal3, first over 200 on Metal3)$$" \
	  $(ANTENNA_TEST_OUT)/high.txt || { cat $(ANTENNA_TEST_OUT)/high.txt; echo "test-antenna: FAIL, high.gds not failed on Metal3"; exit 1; }
	@$(PYTHON_EXE) scripts/check_antenna_strict.py $(ANTENNA_TEST_OUT)/joined.gds TOP $(ANTENNA_TEST_OUT)/joined \
	  --threads 2 > $(ANTENNA_TEST_OUT)/joined.txt 2>&1 || { cat $(ANTENNA_TEST_OUT)/joined.txt; echo "test-antenna: FAIL, joined.gds failed"; exit 1; }
	@grep -q "0 report items on 0 gates" $(ANTENNA_TEST_OUT)/joined.txt || { echo "test-antenna: FAIL, joined.gds has items"; exit 1; }
	@$(PYTHON_EXE) scripts/check_antenna_strict.py $(ANTENNA_TEST_OUT)/margin.gds TOP $(ANTENNA_TEST_OUT)/margin \
	  --threads 2 > $(ANTENNA_TEST_OUT)/margin.txt 2>&1 || { cat $(ANTENNA_TEST_OUT)/margin.txt; echo "test-antenna: FAIL, margin.gds failed"; exit 1; }
	@grep -q "^STANDS gate at (1.00, 0.50) in -: metal ratio 210.2" $(ANTENNA_TEST_OUT)/margin.txt || { cat $(ANTENNA_TEST_OUT)/margin.txt; echo "test-antenna: FAIL, margin.gds not listed as standing"; exit 1; }
	@if $(PYTHON_EXE) scripts/check_antenna_strict.py $(ANTENNA_TEST_OUT)/nested.gds TOP $(ANTENNA_TEST_OUT)/nested \
	    --threads 2 > $(ANTENNA_TEST_OUT)/nested.txt 2>&1; then \
	  cat $(ANTENNA_TEST_OUT)/nested.txt; echo "test-antenna: FAIL, the check passed nested.gds"; exit 1; fi
	@grep -q "^FAIL   gate at (101.00, 50.50) in -: metal ratio 305.2" $(ANTENNA_TEST_OUT)/nested.txt || { cat $(ANTENNA_TEST_OUT)/nested.txt; echo "test-antenna: FAIL, nested.gds's gate not placed in the top cell"; exit 1; }
	@echo "test-antenna: PASS, high.gds fails on Metal3 (305.2), joined.gds passes, margin.gds stands (210.2), nested.gds fails at its place in the top cell"

# Power and IR of both shift variants, core first (make signoff runs them whole)
check-shift-ir:
	set -e; for config in $(CHECKS_SHIFT); do \
	  signoff run signoff/$$config.toml --only power,ir --out $(CHECKS_SIGNOFF)/$$config; \
	done

# ------------------------------------------------------------------------------
# All of them, one line each
# ------------------------------------------------------------------------------

# Every check runs even after a failure. Its summary is the last verdict
# line of its log, and the exit status decides.
own-checks:
	@mkdir -p $(CHECKS_OUT)
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  log=$(CHECKS_OUT)/$$check.log; \
	  if $(MAKE) --no-print-directory -f mk/checks.mk $$check > $$log 2>&1; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  summary=$$(grep -E "PASS|FAIL|PARTIAL" $$log | grep -v "^make" | tail -n 1 | sed "s/; not run:.*//"); \
	  printf "%-4s %-19s %s\n" $$verdict $$check "$${summary:-no verdict in $$log}"; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# IR-drop maps of both modes
# ------------------------------------------------------------------------------

IR_MAPS_SIGNOFF ?= $(CHECKS_SIGNOFF)
IR_MAPS_OUT     ?= doc/ir
IR_MAPS_RUN     ?=

.PHONY: ir-maps

# Every title and table row names the run, so IR_MAPS_RUN must be given
ir-maps:
	$(PYTHON_EXE) scripts/ir_maps.py --signoff $(IR_MAPS_SIGNOFF) --run "$(IR_MAPS_RUN)" --out $(IR_MAPS_OUT)
