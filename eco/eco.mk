# ==============================================================================
# eco.mk -- release 1.1: functional ECO on the released iboc_core
# ==============================================================================

# Release 1.0's RTL, bench and scripts stay as they are, so make still
# builds its database. The RTL and bench of release 1.1 are the patches in
# eco/, applied to a copy under build/eco/src. The ECO takes the released
# routed and filled block, and its result is the flow variant v1_1.
ECO_DIR        ?= build/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_SYNTH_WORK := $(ECO_DIR)/synth
ECO_SYNTH      := $(ECO_SYNTH_WORK)/results/ihp-sg13g2/iboc_core/base/1_2_yosys.v
ECO_VARIANT    := v1_1
ECO_RESULTS    := $(FLOW_WORK)/results/ihp-sg13g2/iboc_core/$(ECO_VARIANT)
ECO_REPORTS    := $(FLOW_WORK)/reports/ihp-sg13g2/iboc_core/$(ECO_VARIANT)
ECO_LOGS       := $(FLOW_WORK)/logs/ihp-sg13g2/iboc_core/$(ECO_VARIANT)
ECO_START      := $(FLOW_FINAL_RESULTS)/6_final.odb
ECO_BASE_SYNTH := $(FLOW_RESULTS)/1_2_yosys.v
ECO_FILL_GDS   := $(ECO_RESULTS)/6_final_fill.gds
ECO_VIEWS      ?= $(ECO_DIR)/views
ECO_CHIP_WORK  ?= build/flow/iboc_chip_eco
ECO_CHIP_RESULTS = $(ECO_CHIP_WORK)/results/ihp-sg13g2/iboc_chip/base

ECO_RTL_FILES  := $(sort $(wildcard rtl/*.v))
ECO_CORE_RTL    = $(sort $(filter-out %/iboc_chip.v,$(wildcard $(CURDIR)/$(ECO_SRC)/rtl/*.v)))

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_CORES) \
  IBOC_ROOT=$(CURDIR) FLOW_BUILD=$(CURDIR)/$(FLOW_WORK)

.PHONY: eco-src eco-synth eco-base-check eco-base-record eco-netlist eco-route eco-final \
        eco-views eco-chip eco-chip-image eco-image eco-1.1

# ------------------------------------------------------------------------------
# Sources of release 1.1
# ------------------------------------------------------------------------------

# The RTL and the bench are keyed apart, so that a bench change leaves the
# synthesis and the layout as they are.
eco-src:
	$(call flow_stage,eco-rtl,$(ECO_RTL_FILES) eco/rtl.patch,\
	  rm -rf $(ECO_SRC)/rtl && mkdir -p $(ECO_SRC)/rtl && cp $(ECO_RTL_FILES) $(ECO_SRC)/rtl/ && \
	  patch -p1 -s -d $(ECO_SRC) < eco/rtl.patch)
	$(call flow_stage,eco-tb,tb/iboc_tb.sv eco/tb.patch,\
	  rm -rf $(ECO_SRC)/tb && mkdir -p $(ECO_SRC)/tb && cp tb/iboc_tb.sv $(ECO_SRC)/tb/ && \
	  patch -p1 -s -d $(ECO_SRC) < eco/tb.patch)

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The flow's own synthesis with the same settings, in a work folder of its
# own, so that register names follow the released netlist's.
eco-synth: eco-src
	$(call flow_stage,eco-synth,$(FLOW_WORK)/eco-rtl.key $(FLOW_SYNTH_IN),\
	  rm -rf $(ECO_SYNTH_WORK) && \
	  $(ECO_ORFS) WORK_HOME=$(CURDIR)/$(ECO_SYNTH_WORK) VERILOG_FILES="$(ECO_CORE_RTL)" synth)

# ------------------------------------------------------------------------------
# The start database must be the released layout
# ------------------------------------------------------------------------------

# eco/base.sha256 holds the released netlist and DEF of the routed block.
# The flow repeats them byte for byte only at FLOW_CORES = 8.
ECO_BASE_FILES := 6_final.v 6_final.def

eco-base-check: final
	@grep -v '^#' eco/base.sha256 | (cd $(FLOW_FINAL_RESULTS) && sha256sum --strict --check -) || \
	  { echo "eco: $(FLOW_FINAL_RESULTS) is not the released layout of release 1.0"; exit 1; }
	@echo "eco: the start database is the released layout"

# Writes eco/base.sha256 from a build of release 1.0 (RUN names it)
eco-base-record: final
	@test -n "$(RUN)" || { echo "eco: give RUN, the run whose build this is"; exit 1; }
	{ echo "# Netlist and DEF of release 1.0's routed core, as run $(RUN) built them"; \
	  echo "# (make eco-base-record RUN=$(RUN)); make eco-base-check compares a build with them."; \
	  cd $(FLOW_FINAL_RESULTS) && sha256sum $(ECO_BASE_FILES); } > eco/base.sha256

# ------------------------------------------------------------------------------
# The ECO
# ------------------------------------------------------------------------------

# Changed cones into the released database, then placement and routing of
# the new cells alone. The patch changes registers of iboc_spi alone, which
# the core instantiates once as u_spi; eco_netlist.py fails on a changed or
# added register outside that scope.
ECO_SCOPE      := u_spi.
ECO_SDC        := constraints/iboc_core_eco.sdc
ECO_NETLIST_IN := $(FLOW_WORK)/eco-synth.key $(FLOW_WORK)/final.key eco/base.sha256 flow/scripts/eco_netlist.py
eco-netlist: eco-synth eco-base-check
	$(call flow_stage,eco-netlist,$(ECO_NETLIST_IN),\
	  mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) && \
	  openroad -python -no_init -no_splash -exit flow/scripts/eco_netlist.py \
	    --odb $(ECO_START) --old $(ECO_BASE_SYNTH) --new $(ECO_SYNTH) \
	    --liberty $(FLOW_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --scope $(ECO_SCOPE) --max-fanout 8 \
	    --chains $(FLOW_REPORTS)/3_3_scan_chains.txt --chains-out $(ECO_REPORTS)/scan_chains.txt \
	    --out $(ECO_RESULTS)/5_0_netlist.odb --report $(ECO_REPORTS)/eco_netlist.json \
	    --cells $(ECO_RESULTS)/5_0_cells.txt --nets $(ECO_RESULTS)/5_0_nets.txt \
	    > $(ECO_LOGS)/5_0_eco_netlist.log 2>&1 || { tail -20 $(ECO_LOGS)/5_0_eco_netlist.log; exit 1; }; \
	  grep '^eco_netlist:' $(ECO_LOGS)/5_0_eco_netlist.log)

eco-route: eco-netlist
	$(call flow_stage,eco-route,$(FLOW_WORK)/eco-netlist.key flow/scripts/functional_eco.tcl flow/scripts/extract_corners.tcl $(ECO_SDC),\
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/functional_eco.tcl RUN_LOG_NAME_STEM=5_1_functional_eco \
	    IBOC_ECO_ODB=$(CURDIR)/$(ECO_RESULTS)/5_0_netlist.odb IBOC_ECO_START=$(CURDIR)/$(ECO_START) \
	    IBOC_ECO_SDC=$(CURDIR)/$(ECO_SDC) \
	    IBOC_ECO_CELLS=$(CURDIR)/$(ECO_RESULTS)/5_0_cells.txt IBOC_ECO_NETS=$(CURDIR)/$(ECO_RESULTS)/5_0_nets.txt \
	    IBOC_ECO_RESULT=$(CURDIR)/$(ECO_RESULTS)/5_route.odb > /dev/null && \
	  grep -q '^functional_eco: step total' $(ECO_LOGS)/5_1_functional_eco.log && \
	  test -s $(ECO_RESULTS)/5_route.odb)

# Metal fill, GDS and the block's own TopMetal fill, as for release 1.0
eco-final: eco-route
	$(call flow_stage,eco-final,$(FLOW_WORK)/eco-route.key $(FLOW_FINAL_IN),\
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) FILL_CONFIG=$(CURDIR)/$(FLOW_FILL_RULES) do-finish && \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) FILL_CONFIG=$(CURDIR)/$(FLOW_FILL_RULES) do-gds && \
	  rm -f $(ECO_FILL_GDS) && \
	  $(PYTHON_EXE) flow/scripts/core_fill.py --gds $(ECO_RESULTS)/6_1_merged.gds --top iboc_core \
	    --out $(ECO_FILL_GDS) --report $(ECO_REPORTS)/6_fill.txt \
	    --strap-lane $(IBOC_STRAP_LANE) --strap-pitch $(IBOC_STRAP_PITCH) --strap-width $(IBOC_STRAP_WIDTH))

eco-1.1: eco-final

# ------------------------------------------------------------------------------
# Views and the chip on them
# ------------------------------------------------------------------------------

eco-views: eco-final
	$(MAKE) --no-print-directory views VIEWS_DIR=$(ECO_VIEWS) \
	  VIEWS_ODB=$(ECO_RESULTS)/6_final.odb VIEWS_GDS=$(ECO_FILL_GDS) VIEWS_SPEF=$(ECO_RESULTS)/6_final.spef \
	  VIEWS_SPEF_slow=$(ECO_RESULTS)/5_route_slow.spef VIEWS_SPEF_fast=$(ECO_RESULTS)/5_route_fast.spef \
	  VIEWS_EXTRA_SDC=constraints/iboc_core_eco.views.sdc VIEWS_EXTRA_DEPS=$(ECO_SDC)

# The chip's flow on the new views, in a work folder of its own. Its
# database must equal release 1.0's, which [frozen] in the chip's ECO
# configuration checks.
# Every make of that folder must name the views too: without them it
# rebuilds the chip on release 1.0's views and core GDS.
ECO_CHIP_VARS = CHIP_WORK=$(ECO_CHIP_WORK) CHIP_VIEWS=$(ECO_VIEWS)

eco-chip: eco-views
	$(MAKE) --no-print-directory chip $(ECO_CHIP_VARS)

# The chip's database must be release 1.0's, byte for byte, and the chip
# must have been built on release 1.1's views and core GDS
.PHONY: eco-chip-check
eco-chip-check: eco-chip chip
	@cmp $(CHIP_RESULTS)/6_final.odb $(ECO_CHIP_RESULTS)/6_final.odb && \
	  cmp $(CHIP_RESULTS)/6_final.def $(ECO_CHIP_RESULTS)/6_final.def || \
	  { echo "eco: the chip's database differs from release 1.0's"; exit 1; }
	@echo "eco: the chip's database and DEF equal release 1.0's"
	@$(MAKE) --no-print-directory chip-keys-check $(ECO_CHIP_VARS)

eco-chip-image: eco-chip
	$(MAKE) --no-print-directory chip-image $(ECO_CHIP_VARS) CHIP_IMAGE=doc/iboc_chip_1_1.png

# The ECO's area, with the added and moved cells outlined
eco-image: eco-final
	$(PYTHON_EXE) flow/scripts/eco_image.py --gds $(ECO_RESULTS)/6_final.gds --cells $(ECO_RESULTS)/5_route_cells.txt \
	  --layers $(FLOW_PLATFORM)/sg13g2.lyp --png doc/iboc_core_eco.png

# ------------------------------------------------------------------------------
# The bench of release 1.1 on both releases' RTL
# ------------------------------------------------------------------------------

# Every run passes on release 1.1's RTL, spiearly included. On release 1.0's
# RTL spiearly must fail: its write sent before readiness is held there.
.PHONY: eco-bench eco-bench-1.0

eco-bench: eco-src
	$(MAKE) --no-print-directory tb-all TB_DIR=$(ECO_DIR)/tb_1_1 TB_BENCH=$(ECO_SRC)/tb/iboc_tb.sv \
	  TB_DESIGN="$$(echo $(ECO_SRC)/rtl/*.v)" TB_RUNS="$(TB_RUNS) case=spiearly"

eco-bench-1.0: eco-src
	@mkdir -p $(ECO_DIR)/tb_1_0
	$(MAKE) --no-print-directory tb-run TB_DIR=$(ECO_DIR)/tb_1_0 TB_BENCH=$(ECO_SRC)/tb/iboc_tb.sv \
	  TB_DESIGN="$$(echo rtl/*.v)" TB_ARGS=+case=spiearly > $(ECO_DIR)/tb_1_0/spiearly.log 2>&1 || true
	@grep 'spiearly' $(ECO_DIR)/tb_1_0/spiearly.log | tail -4
	@grep -q '^BENCH FAIL' $(ECO_DIR)/tb_1_0/spiearly.log && ! grep -q '^BENCH PASS' $(ECO_DIR)/tb_1_0/spiearly.log || \
	  { echo "eco: the release 1.1 bench did not fail on release 1.0's RTL"; exit 1; }
	@echo "eco: the release 1.1 bench fails on release 1.0's RTL, as it must"
