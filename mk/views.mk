# ==============================================================================
# views.mk -- abstract views of iboc_core for the chip
# ==============================================================================

# The views come from the routed partition by default. Any other stage may
# stand in while the partition is not routed, for example:
#   make views VIEWS_DIR=build/chip_dev/views VIEWS_STAGE=3_6_place_repair_timing
VIEWS_DIR      ?= build/views
VIEWS_STAGE    ?= 6_final
VIEWS_CORES    ?= 4
VIEWS_CORNERS  := slow typ fast
VIEWS_MODES    := func shift capture
VIEWS_ODB      ?= $(FLOW_FINAL_RESULTS)/$(VIEWS_STAGE).odb
VIEWS_SPEF     ?= $(FLOW_FINAL_RESULTS)/$(VIEWS_STAGE).spef
VIEWS_GDS      ?= $(FLOW_FILL_GDS)
VIEWS_WORK     := $(VIEWS_DIR)/work
VIEWS_LOGS     := $(VIEWS_WORK)/logs/ihp-sg13g2/iboc_core/base
VIEWS_FILES    := $(VIEWS_DIR)/iboc_core.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/iboc_core_$(corner).lib)
VIEWS_MODE_FILES := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(VIEWS_DIR)/modes/iboc_core_$(mode)_$(corner).lib))

# Parasitics of each corner
# The routed block's slow and fast models read the ECO's extraction at those
# corners, scaled as sign-off scales it (1.12 and 0.88 times the nominal
# capacitance), and the typical model the final nominal SPEF. A stand-in
# stage has no ECO extraction and reads VIEWS_SPEF, or estimates if it has
# none.
ifeq ($(VIEWS_STAGE),6_final)
VIEWS_SPEF_slow ?= $(FLOW_FINAL_RESULTS)/5_route_slow.spef
VIEWS_SPEF_fast ?= $(FLOW_FINAL_RESULTS)/5_route_fast.spef
VIEWS_SPEF_NEEDED := 1
endif
VIEWS_SPEF_slow ?= $(VIEWS_SPEF)
VIEWS_SPEF_fast ?= $(VIEWS_SPEF)
VIEWS_SPEF_typ  ?= $(VIEWS_SPEF)
VIEWS_SPEF_lef  ?= $(VIEWS_SPEF)

# Constraints that the views add to every mode, and the files they read
VIEWS_EXTRA_SDC  ?= constraints/iboc_core_views.sdc
VIEWS_EXTRA_DEPS ?=

# The partition's own settings give the Liberty files of each corner; the
# sessions log to a work folder of their own.
VIEWS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(VIEWS_WORK) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(VIEWS_CORES) IBOC_ROOT=$(CURDIR) \
  FLOW_BUILD=$(CURDIR)/$(FLOW_WORK)

.PHONY: views views-abstract

# The models of each mode are kept beside the joined views
.SECONDARY: $(VIEWS_MODE_FILES)

views: views-abstract $(VIEWS_DIR)/iboc_core.gds

views-abstract: $(VIEWS_FILES)

# ------------------------------------------------------------------------------
# One session per view
# ------------------------------------------------------------------------------

# $(1) view (lef or a corner), $(2) output file, $(3) mode (Liberty only).
# The ORFS run target does not return the tool's status, so the file and
# the log are checked.
define write_view
	@mkdir -p $(dir $(2))
	@rm -f $(2)
	@test -f $(VIEWS_ODB) || { echo "views: $(VIEWS_ODB) does not exist"; exit 1; }
	@test -z "$(VIEWS_SPEF_NEEDED)" || test -f $(VIEWS_SPEF_$(1)) || { echo "views: $(VIEWS_SPEF_$(1)) does not exist"; exit 1; }
	$(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$(1)$(3) \
	  IBOC_VIEW=$(1) IBOC_VIEW_MODE=$(3) IBOC_VIEW_ODB=$(CURDIR)/$(VIEWS_ODB) \
	  IBOC_VIEW_SPEF=$(CURDIR)/$(VIEWS_SPEF_$(1)) IBOC_VIEW_OUT=$(CURDIR)/$(2) \
	  IBOC_VIEW_EXTRA_SDC=$(VIEWS_EXTRA_SDC) > /dev/null
	@if grep -n '^\[ERROR\|^Error' $(VIEWS_LOGS)/views_$(1)$(3).log; then rm -f $(2); exit 1; fi
	@test -s $(2) || { echo "views: $(2) was not written, see $(VIEWS_LOGS)/views_$(1)$(3).log"; exit 1; }
	@echo "views: $(2)"
endef

$(VIEWS_DIR)/iboc_core.lef: $(VIEWS_ODB) flow/scripts/write_views.tcl
	$(call write_view,lef,$@)

# One model per mode and corner, each from the mode's own SDC
VIEWS_MODE_SDC := $(FLOW_SDC) $(wildcard constraints/iboc_core.*.sdc) $(VIEWS_EXTRA_SDC) $(VIEWS_EXTRA_DEPS)
$(VIEWS_DIR)/modes/iboc_core_%.lib: $(VIEWS_ODB) $(VIEWS_MODE_SDC) flow/scripts/write_views.tcl
	$(call write_view,$(lastword $(subst _, ,$*)),$@,$(firstword $(subst _, ,$*)))

# The chip's view of a corner joins the three modes' models, each mode's
# arcs under the condition on test_mode and scan_en that selects it, so the
# chip's case analysis on those pins leaves the arcs of its own mode.
VIEWS_WHEN := --when func='!test_mode' --when shift='test_mode & scan_en' \
  --when capture='test_mode & !scan_en'
$(VIEWS_DIR)/iboc_core_%.lib: $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/modes/iboc_core_$(mode)_%.lib) \
    flow/scripts/merge_views.py
	$(PYTHON_EXE) flow/scripts/merge_views.py --name iboc_core_$* --out $@ $(VIEWS_WHEN) \
	  $(foreach mode,$(VIEWS_MODES),$(mode)=$(VIEWS_DIR)/modes/iboc_core_$(mode)_$*.lib)

$(VIEWS_DIR)/iboc_core.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
