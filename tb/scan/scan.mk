# ============================================================================
# scan.mk : scan shift simulation of a core netlist
# ============================================================================

NETLIST     ?= build/flow/iboc_core/results/ihp-sg13g2/iboc_core/eco/6_final.v
SCAN_CHAINS ?= build/flow/iboc_core/reports/ihp-sg13g2/iboc_core/base/3_3_scan_chains.txt

.PHONY: scan-sim

scan-sim:
	scripts/scan_shift_sim.sh $(NETLIST) $(SCAN_CHAINS)
