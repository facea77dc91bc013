# ============================================================================
# scan.mk : scan shift simulation of a core netlist
# ============================================================================

SCAN_RESULTS     ?= build/flow/iboc_core/results/ihp-sg13g2/iboc_core/eco
NETLIST          ?= $(SCAN_RESULTS)/6_final.v
SCAN_ODB         ?= $(SCAN_RESULTS)/6_final.odb
SCAN_CHAINS      ?= build/flow/iboc_core/reports/ihp-sg13g2/iboc_core/base/3_3_scan_chains.txt
SCAN_PARASITICS  ?= build/signoff/iboc_core/parasitics
SCAN_SPEF_slow   ?= $(SCAN_PARASITICS)/slow_1p08V_125C.spef
SCAN_SPEF_fast   ?= $(SCAN_PARASITICS)/fast_1p32V_m40C.spef
SCAN_SDF_CORNERS ?= slow fast
SCAN_SIM_DIR     ?= build/scan_sim
SCAN_TABLE       ?= $(SCAN_SIM_DIR)/scan_chains.rst
SCAN_RUN         ?= the final netlist

.PHONY: scan-sim scan-sim-zero scan-sim-capture $(addprefix scan-sim-,$(SCAN_SDF_CORNERS))

# Every run goes ahead after a failure; the exit status reports any.
scan-sim:
	@status=0; \
	for run in zero $(SCAN_SDF_CORNERS) capture; do \
	    $(MAKE) --no-print-directory scan-sim-$$run || status=1; \
	done; \
	exit $$status

# The SDF corners load the same data, so they must capture the same state.
scan-sim-capture:
	python3 tb/scan/compare_capture.py \
	    $(foreach corner,$(SCAN_SDF_CORNERS),$(corner)=$(SCAN_SIM_DIR)/$(corner)/capture_state.txt)

scan-sim-zero:
	SCAN_SIM_DIR=$(SCAN_SIM_DIR)/zero SCAN_TABLE=$(SCAN_TABLE) SCAN_RUN="$(SCAN_RUN)" \
	    scripts/scan_shift_sim.sh $(NETLIST) $(SCAN_CHAINS)

$(addprefix scan-sim-,$(SCAN_SDF_CORNERS)): scan-sim-%:
	SCAN_SIM_DIR=$(SCAN_SIM_DIR)/$* scripts/scan_sdf_sim.sh $* $(NETLIST) $(SCAN_ODB) $(SCAN_SPEF_$*) $(SCAN_CHAINS)
