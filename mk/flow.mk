# ==============================================================================
# flow.mk -- iboc_core through ORFS, rebuilt by content
# ==============================================================================

# Exported, since the own checks' scripts read it from the environment
export FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES     ?= 8
FLOW_WORK      ?= build/flow/iboc_core
FLOW_CONFIG    := flow/iboc_core/config.mk
FLOW_RESULTS   := $(FLOW_WORK)/results/ihp-sg13g2/iboc_core/base
FLOW_LOGS      := $(FLOW_WORK)/logs/ihp-sg13g2/iboc_core/base
FLOW_REPORTS   := $(FLOW_WORK)/reports/ihp-sg13g2/iboc_core/base
# The routed block is repaired on extracted parasitics (stage eco) and
# finished as the flow variant "eco": its final database, netlist, SPEF
# and GDS are the block's results.
FLOW_FINAL_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/iboc_core/eco

# The chip's TopMetal2 strap lanes, which the block's fill leaves free
include flow/straps.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_CORES) IBOC_ROOT=$(CURDIR) \
  FLOW_BUILD=$(CURDIR)/$(FLOW_WORK)

# ------------------------------------------------------------------------------
# Inputs of each stage
# ------------------------------------------------------------------------------

FLOW_RTL       := $(sort $(filter-out rtl/iboc_chip.v,$(wildcard rtl/*.v)))
FLOW_SDC       := constraints/iboc_core.flow.sdc constraints/iboc_core_budgets.tcl constraints/iboc_constraints.tcl \
                  constraints/iboc_core.spi.sdc
FLOW_SYNTH_IN  := $(FLOW_CONFIG) $(FLOW_RTL) $(FLOW_SDC) flow/scripts/core_size.tcl
FLOW_FLOOR_IN  := $(FLOW_WORK)/synth.key $(FLOW_WORK)/core_size.mk \
  $(addprefix flow/scripts/,floorplan.tcl test_regions.tcl pins.tcl make_tracks.tcl fastroute.tcl \
    tapcell.tcl pdn.tcl layer_rc.tcl)
FLOW_GP_IN     := $(FLOW_WORK)/floorplan.key \
  $(addprefix flow/scripts/,global_place.tcl scan_stitch.tcl clock_cells.tcl connect_supplies.tcl)
FLOW_BACKEND   := flow/iboc_core/backend.mk
FLOW_PLACE_IN  := $(FLOW_WORK)/global_place.key $(FLOW_BACKEND)
FLOW_CTS_IN    := $(FLOW_WORK)/place.key flow/scripts/post_cts.tcl
FLOW_GRT_IN    := $(FLOW_WORK)/cts.key flow/scripts/pre_global_route.tcl flow/scripts/macro_diodes.tcl
FLOW_ROUTE_IN  := $(FLOW_WORK)/grt.key
FLOW_ECO_IN    := $(FLOW_WORK)/route.key flow/scripts/eco.tcl flow/scripts/extract_corners.tcl \
                  flow/scripts/decap_fill.tcl flow/scripts/macro_diodes.tcl
FLOW_FINAL_IN  := $(FLOW_WORK)/eco.key flow/scripts/fill_rules.py
FLOW_FILL_IN   := $(FLOW_FINAL_RESULTS)/6_1_merged.gds flow/scripts/core_fill.py flow/straps.mk
FLOW_FILL_GDS  := $(FLOW_FINAL_RESULTS)/6_final_fill.gds
FLOW_FILL_REPORT := $(FLOW_WORK)/reports/ihp-sg13g2/iboc_core/eco/6_fill.txt

# A stage runs again only when the hash of its inputs changes. $(1) stage,
# $(2) input files, $(3) commands that build it; the key is written last,
# so a failed stage never counts as built.
define flow_stage
	@mkdir -p $(FLOW_WORK)
	@key=$$(cat $(2) | sha256sum | cut -c1-16); \
	stamp=$(FLOW_WORK)/$(1).key; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$key" ]; then \
	  echo "flow: $(1) is up to date ($$key)"; \
	else \
	  rm -f $$stamp; start=$$(date +%s); \
	  $(3) || exit 1; \
	  echo $$key > $$stamp; \
	  echo "flow: $(1) built in $$(( $$(date +%s) - start )) s ($$key)"; \
	fi
endef

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: synth floorplan global_place place cts grt route eco final flow-ci flow-image flow-clean

synth:
	$(call flow_stage,synth,$(FLOW_SYNTH_IN),\
	  $(ORFS) clean_synth && $(ORFS) synth && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/core_size.tcl RUN_LOG_NAME_STEM=1_4_core_size \
	    IBOC_CORE_SIZE_FILE=$(CURDIR)/$(FLOW_WORK)/core_size.mk)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_FLOOR_IN),\
	  $(ORFS) clean_floorplan && $(ORFS) do-floorplan)

global_place: floorplan
	$(call flow_stage,global_place,$(FLOW_GP_IN),\
	  $(ORFS) clean_place && \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: global_place
	$(call flow_stage,place,$(FLOW_PLACE_IN),\
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts: place
	$(call flow_stage,cts,$(FLOW_CTS_IN),\
	  $(ORFS) clean_cts && $(ORFS) do-cts)

grt: cts
	$(call flow_stage,grt,$(FLOW_GRT_IN),\
	  $(ORFS) clean_route && $(ORFS) do-5_1_grt)

route: grt
	$(call flow_stage,route,$(FLOW_ROUTE_IN),\
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Repair on extracted parasitics and an incremental reroute of the routed
# block, written as the variant "eco", then finished there. The nets that a
# round reroutes come out slower than its estimates, so a second round
# repairs the first one's result on its own extraction.
eco: route
	$(call flow_stage,eco,$(FLOW_ECO_IN),\
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    IBOC_ECO_ODB=$(CURDIR)/$(FLOW_RESULTS)/5_route.odb \
	    IBOC_ECO_RESULT=$(CURDIR)/$(FLOW_FINAL_RESULTS)/5_route_round1.odb && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_5_eco IBOC_ECO_ESTIMATE=placement IBOC_ECO_DECAP=1 \
	    IBOC_ECO_ODB=$(CURDIR)/$(FLOW_FINAL_RESULTS)/5_route_round1.odb \
	    IBOC_ECO_RESULT=$(CURDIR)/$(FLOW_FINAL_RESULTS)/5_route.odb)

# The block's own fill goes into 6_final_fill.gds, which signoff, the views
# and the chip read. The flow fills no TopMetal2: core_fill.py does, outside
# the lanes of the chip's straps (flow/straps.mk).
FLOW_FILL_RULES := $(FLOW_WORK)/fill_rules.json
final: eco
	$(call flow_stage,final,$(FLOW_FINAL_IN),\
	  $(PYTHON_EXE) flow/scripts/fill_rules.py --rules $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json \
	    --out $(CURDIR)/$(FLOW_FILL_RULES) --drop TopMetal2 && \
	  $(ORFS) FLOW_VARIANT=eco FILL_CONFIG=$(CURDIR)/$(FLOW_FILL_RULES) do-finish && \
	  $(ORFS) FLOW_VARIANT=eco FILL_CONFIG=$(CURDIR)/$(FLOW_FILL_RULES) do-gds)
	$(call flow_stage,fill,$(FLOW_FILL_IN),\
	  rm -f $(FLOW_FILL_GDS) && mkdir -p $(dir $(FLOW_FILL_REPORT)) && \
	  $(PYTHON_EXE) flow/scripts/core_fill.py --gds $(FLOW_FINAL_RESULTS)/6_1_merged.gds --top iboc_core \
	    --out $(FLOW_FILL_GDS) --report $(FLOW_FILL_REPORT) \
	    --strap-lane $(IBOC_STRAP_LANE) --strap-pitch $(IBOC_STRAP_PITCH) --strap-width $(IBOC_STRAP_WIDTH))

# ------------------------------------------------------------------------------
# CI: through global placement, then the floorplan and constraint checks
# ------------------------------------------------------------------------------

FLOW_MODES     := flow func shift capture
FLOW_GP_ODB    := $(CURDIR)/$(FLOW_RESULTS)/3_3_place_gp.odb

# Each mode's SDC is read on the placed database in a session of its own.
# The verdict reads every report and log: a FAIL line, an STA or tool
# warning about the constraints, or a report that is missing or short fails.
flow-ci: global_place
	@rm -f $(FLOW_REPORTS)/3_9_*.txt $(FLOW_LOGS)/3_9_*.log
	@for mode in $(FLOW_MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/flow_checks.tcl RUN_LOG_NAME_STEM=3_9_flow_checks_$$mode \
	    IBOC_CHECK_MODE=$$mode IBOC_CHECK_ODB=$(FLOW_GP_ODB) \
	    IBOC_CHECK_REPORT=$(CURDIR)/$(FLOW_REPORTS)/3_9_flow_checks_$$mode.txt > /dev/null || true; \
	done
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/check_floorplan.py RUN_LOG_NAME_STEM=3_9_check_floorplan \
	  IBOC_CHECK_ODB=$(FLOW_GP_ODB) > /dev/null || true
	@status=0; \
	for mode in $(FLOW_MODES); do \
	  report=$(FLOW_REPORTS)/3_9_flow_checks_$$mode.txt; \
	  if [ ! -f $$report ] || [ $$(grep -c '^\(PASS\|FAIL\) ' $$report) -ne 4 ]; then \
	    echo "FAIL flow checks ($$mode): $$report is missing or incomplete"; status=1; continue; fi; \
	  cat $$report; \
	  grep -q '^FAIL' $$report && status=1; \
	  if grep -n 'WARNING STA\|ERROR' $(FLOW_LOGS)/3_9_flow_checks_$$mode.log; then status=1; fi; \
	done; \
	if grep -n 'WARNING STA\|ERROR STA' $(FLOW_LOGS)/1_synth.log $(FLOW_LOGS)/2_1_floorplan.log; then \
	  echo "FAIL constraints: the flow's own reading of the SDC warned"; status=1; fi; \
	log=$(FLOW_LOGS)/3_9_check_floorplan.log; \
	grep '^\(PASS\|FAIL\|  \)' $$log 2>/dev/null; \
	tail -1 $$log 2>/dev/null | grep -q '^[0-9]* passed, 0 failed$$' || { echo "FAIL floorplan checks: see $$log"; status=1; }; \
	if [ $$status -eq 0 ]; then echo "flow-ci: PASS"; else echo "flow-ci: FAIL"; fi; \
	exit $$status

# ------------------------------------------------------------------------------
# Layout picture of the placed partition
# ------------------------------------------------------------------------------

FLOW_PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM_LEF  := $(foreach m,2048x64 256x64 256x48 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(m)_c2_bm_bist.lef)

flow-image: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_9_write_def \
	  IBOC_DEF_ODB=$(CURDIR)/$(FLOW_RESULTS)/3_place.odb IBOC_DEF_OUT=$(CURDIR)/$(FLOW_WORK)/iboc_core_place.def > /dev/null
	$(PYTHON_EXE) flow/scripts/layout_image.py --def $(FLOW_WORK)/iboc_core_place.def \
	  --lef $(FLOW_PLATFORM)/lef/sg13g2_tech.lef --lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(addprefix --lef ,$(FLOW_SRAM_LEF)) --layers $(FLOW_PLATFORM)/sg13g2.lyp --png $(FLOW_WORK)/iboc_core_place.png

flow-clean:
	rm -rf $(FLOW_WORK)

# ------------------------------------------------------------------------------
# Placed setup of one mode at the slow corner
# ------------------------------------------------------------------------------

FLOW_MODE ?= func

report-placed: place
	IBOC_ODB=$(FLOW_RESULTS)/3_place.odb IBOC_MODE=$(FLOW_MODE) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	SLOW_LIB_FILES="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(foreach m,$(notdir $(FLOW_SRAM_LEF:.lef=)),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)" \
	openroad -no_init -exit -threads $(FLOW_CORES) flow/scripts/report_placed.tcl | tee $(FLOW_WORK)/placed_$(FLOW_MODE).txt

# ------------------------------------------------------------------------------
# Timing of one stage, mode and corner
# ------------------------------------------------------------------------------

FLOW_STAGE  ?= 5_1_grt
FLOW_CORNER ?= slow
FLOW_SRAM_NAMES := $(notdir $(FLOW_SRAM_LEF:.lef=))
FLOW_LIBS_slow := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(FLOW_SRAM_NAMES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
FLOW_LIBS_fast := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(FLOW_SRAM_NAMES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

report-stage:
	@IBOC_ODB=$(FLOW_RESULTS)/$(FLOW_STAGE).odb IBOC_MODE=$(FLOW_MODE) IBOC_CORNER=$(FLOW_CORNER) \
	IBOC_LIBS="$(FLOW_LIBS_$(FLOW_CORNER))" PLATFORM_DIR=$(FLOW_PLATFORM) \
	openroad -no_init -exit -threads $(FLOW_CORES) flow/scripts/report_stage.tcl \
	  > $(FLOW_WORK)/$(FLOW_STAGE)_$(FLOW_MODE)_$(FLOW_CORNER).txt 2>&1; \
	status=$$?; grep -A3 '^report_stage:' $(FLOW_WORK)/$(FLOW_STAGE)_$(FLOW_MODE)_$(FLOW_CORNER).txt; exit $$status
