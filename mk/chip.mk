# ==============================================================================
# chip.mk -- iboc_chip through ORFS, then seal ring and fill
# ==============================================================================

CHIP_CONFIG    := flow/iboc_chip/config.mk
CHIP_WORK      ?= build/flow/iboc_chip
CHIP_VIEWS     ?= build/views
CHIP_CORE_GDS  ?= $(CHIP_VIEWS)/iboc_core.gds
CHIP_VIEW_FILES = $(CHIP_VIEWS)/iboc_core.lef $(foreach corner,slow typ fast,$(CHIP_VIEWS)/iboc_core_$(corner).lib)
CHIP_CORES     ?= 4
CHIP_RESULTS    = $(CHIP_WORK)/results/ihp-sg13g2/iboc_chip/base
CHIP_KLAYOUT   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
CHIP_PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
CHIP_IMAGE     := doc/iboc_chip.png

CHIP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(CHIP_CONFIG) WORK_HOME=$(CURDIR)/$(CHIP_WORK) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(CHIP_CORES) IBOC_ROOT=$(CURDIR) \
  CHIP_BUILD=$(CURDIR)/$(CHIP_WORK) IBOC_VIEWS=$(CURDIR)/$(CHIP_VIEWS) \
  IBOC_CORE_GDS=$(CURDIR)/$(CHIP_CORE_GDS)

# Die side in microns, once chip_size.mk is written
CHIP_DIE_SIDE = $(word 6,$(shell grep '^export DIE_AREA' $(CHIP_WORK)/chip_size.mk))

# ------------------------------------------------------------------------------
# Inputs of each stage
# ------------------------------------------------------------------------------

CHIP_FLOOR_IN   = build/chip/synth/iboc_chip.v $(CHIP_CONFIG) flow/straps.mk $(CHIP_VIEW_FILES) \
  $(addprefix constraints/,iboc_chip.func.sdc iboc_chip_budgets.tcl iboc_constraints.tcl) \
  flow/scripts/chip_size.tcl flow/scripts/make_tracks.tcl flow/scripts/fastroute.tcl \
  $(addprefix flow/iboc_chip/,floorplan.tcl pads.tcl rows.tcl pdn.tcl pdn_feeds.tcl)
CHIP_PLACE_IN   = $(CHIP_WORK)/chip-floorplan.key flow/iboc_chip/antenna.tcl
CHIP_ROUTE_IN   = $(CHIP_WORK)/chip-place.key
CHIP_FINAL_IN   = $(CHIP_WORK)/chip-route.key $(CHIP_CORE_GDS) flow/scripts/chip_fill.py

# A stage runs again only when the hash of its inputs changes, as in
# flow.mk; its key is written last, so a failed stage never counts as built.
define chip_stage
	@mkdir -p $(CHIP_WORK)
	@key=$$(cat $(2) | sha256sum | cut -c1-16); \
	stamp=$(CHIP_WORK)/$(1).key; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$key" ]; then \
	  echo "chip: $(1) is up to date ($$key)"; \
	else \
	  rm -f $$stamp; start=$$(date +%s); \
	  $(3) || exit 1; \
	  echo $$key > $$stamp; \
	  echo "chip: $(1) built in $$(( $$(date +%s) - start )) s ($$key)"; \
	fi
endef

.PHONY: chip chip-floorplan chip-place chip-route chip-final chip-keys-check chip-image chip-clean pad-list

chip: chip-final

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Die and core from the core block's LEF, then the block, the pad ring, the
# rows and the supply grid. The block's views come from views.mk.
chip-floorplan: chip-synth $(CHIP_VIEW_FILES)
	$(call chip_stage,chip-floorplan,$(CHIP_FLOOR_IN),\
	  $(CHIP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/chip_size.tcl RUN_LOG_NAME_STEM=1_0_chip_size \
	    IBOC_CHIP_SIZE_FILE=$(CURDIR)/$(CHIP_WORK)/chip_size.mk > /dev/null && \
	  grep -q '^export DIE_AREA' $(CHIP_WORK)/chip_size.mk && \
	  $(CHIP_ORFS) clean_synth clean_floorplan && $(CHIP_ORFS) synth && $(CHIP_ORFS) do-floorplan)

# Placement holds only the antenna diodes, which antenna.tcl adds
chip-place: chip-floorplan
	$(call chip_stage,chip-place,$(CHIP_PLACE_IN),\
	  $(CHIP_ORFS) clean_place && $(CHIP_ORFS) do-place)

# The chip has no registers: its clock nets run from the pads straight to
# the block's pins, so no clock tree is built and routing starts from the
# placed database.
chip-route: chip-place
	$(call chip_stage,chip-route,$(CHIP_ROUTE_IN),\
	  $(CHIP_ORFS) clean_cts clean_route && \
	  cp -p $(CHIP_RESULTS)/3_place.odb $(CHIP_RESULTS)/4_cts.odb && \
	  cp -p $(CHIP_RESULTS)/3_place.sdc $(CHIP_RESULTS)/4_cts.sdc && \
	  $(CHIP_ORFS) do-route)

# 6_final.odb and the merged GDS from ORFS; the kit's seal ring and the
# fill then go into the top cell of 6_final.gds
chip-final: chip-route $(CHIP_CORE_GDS)
	$(call chip_stage,chip-final,$(CHIP_FINAL_IN),\
	  $(CHIP_ORFS) clean_finish && $(CHIP_ORFS) do-finish && $(CHIP_ORFS) do-gds && \
	  rm -f $(CHIP_WORK)/sealring.gds $(CHIP_RESULTS)/6_final.gds && \
	  PDK=ihp-sg13g2 KLAYOUT_PATH=$(CHIP_KLAYOUT) klayout -n sg13g2 -zz \
	    -r $(CHIP_KLAYOUT)/tech/scripts/sealring.py -rd width=$(CHIP_DIE_SIDE) -rd height=$(CHIP_DIE_SIDE) \
	    -rd output=$(CURDIR)/$(CHIP_WORK)/sealring.gds > $(CHIP_WORK)/sealring.log 2>&1 && \
	  test -s $(CHIP_WORK)/sealring.gds && \
	  $(PYTHON_EXE) flow/scripts/chip_fill.py --gds $(CHIP_RESULTS)/6_1_merged.gds \
	    --seal $(CHIP_WORK)/sealring.gds --top iboc_chip --block iboc_core --out $(CHIP_RESULTS)/6_final.gds)

# The stamps in CHIP_WORK must be the keys of the views and core GDS named
# now, so that a chip built on other views fails
chip-keys-check:
	@for stage in chip-floorplan:'$(CHIP_FLOOR_IN)' chip-final:'$(CHIP_FINAL_IN)'; do \
	  name=$${stage%%:*}; key=$$(cat $${stage#*:} | sha256sum | cut -c1-16); \
	  [ "$$(cat $(CHIP_WORK)/$$name.key 2>/dev/null)" = "$$key" ] || \
	    { echo "chip: $(CHIP_WORK) was not built on $(CHIP_VIEWS) ($$name)"; exit 1; }; \
	done
	@echo "chip: $(CHIP_WORK) was built on $(CHIP_VIEWS) and $(CHIP_CORE_GDS)"

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------

chip-image: chip-final
	$(PYTHON_EXE) flow/scripts/chip_image.py --gds $(CHIP_RESULTS)/6_final.gds \
	  --layers $(CHIP_PLATFORM)/sg13g2.lyp --png $(CHIP_IMAGE)

# ------------------------------------------------------------------------------
# Pad list
# ------------------------------------------------------------------------------

# Read from the final database as it stands, so make chip comes first
PAD_LIST_ODB ?= $(CHIP_RESULTS)/6_final.odb

pad-list:
	openroad -python -no_init -no_splash -exit scripts/pad_list.py \
	  --odb $(PAD_LIST_ODB) --out doc/pad_list.rst

chip-clean:
	rm -rf $(CHIP_WORK)
