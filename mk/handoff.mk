# ==============================================================================
# handoff.mk -- hand-off views of both levels for chip integration
# ==============================================================================

# The views come from the final databases that make final, views and chip
# leave. To pack a build as it stands, whose keys no longer match the
# checkout, leave the dependencies out:
#   make handoff HANDOFF_DEPENDS= HANDOFF_RUN=11
HANDOFF_DIR          ?= build/handoff
HANDOFF_WORK         ?= build/handoff_work
HANDOFF_RUN          ?= unrecorded
HANDOFF_THREADS      ?= 2

HANDOFF_DEPENDS      ?= final views chip
HANDOFF_CORE_RESULTS ?= $(FLOW_FINAL_RESULTS)
HANDOFF_CHIP_RESULTS ?= $(CHIP_RESULTS)
HANDOFF_VIEWS        ?= $(VIEWS_DIR)
HANDOFF_CORE_EXTRA_SDC ?=

# ------------------------------------------------------------------------------
# Liberty of each level and corner
# ------------------------------------------------------------------------------

# The chip's sessions add the core's own view of the corner
HANDOFF_CELL_LIB     := $(FLOW_PLATFORM)/lib
HANDOFF_SRAM_LIB     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_CORE_LIBS     = $(HANDOFF_CELL_LIB)/sg13g2_stdcell_$(1).lib \
  $(foreach m,$(FLOW_SRAM_NAMES),$(HANDOFF_SRAM_LIB)/$(m)_$(2).lib)
HANDOFF_CHIP_LIBS     = $(HANDOFF_CELL_LIB)/sg13g2_stdcell_$(1).lib $(HANDOFF_CELL_LIB)/sg13g2_io_$(2).lib

export HANDOFF_LIBS_iboc_core_slow = $(call HANDOFF_CORE_LIBS,slow_1p08V_125C,slow_1p08V_125C)
export HANDOFF_LIBS_iboc_core_typ  = $(call HANDOFF_CORE_LIBS,typ_1p20V_25C,typ_1p20V_25C)
export HANDOFF_LIBS_iboc_core_fast = $(call HANDOFF_CORE_LIBS,fast_1p32V_m40C,fast_1p32V_m55C)
export HANDOFF_LIBS_iboc_chip_slow = $(call HANDOFF_CHIP_LIBS,slow_1p08V_125C,slow_1p08V_3p0V_125C)
export HANDOFF_LIBS_iboc_chip_typ  = $(call HANDOFF_CHIP_LIBS,typ_1p20V_25C,typ_1p2V_3p3V_25C)
export HANDOFF_LIBS_iboc_chip_fast = $(call HANDOFF_CHIP_LIBS,fast_1p32V_m40C,fast_1p32V_3p6V_m40C)

# ------------------------------------------------------------------------------
# Views, read-back and manifest
# ------------------------------------------------------------------------------

.PHONY: handoff

handoff: $(HANDOFF_DEPENDS)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_RUN="$(HANDOFF_RUN)" \
	HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_CORE_EXTRA_SDC=$(HANDOFF_CORE_EXTRA_SDC) \
	HANDOFF_CORE_ODB=$(HANDOFF_CORE_RESULTS)/6_final.odb HANDOFF_CORE_GDS=$(HANDOFF_CORE_RESULTS)/6_final_fill.gds \
	HANDOFF_CHIP_ODB=$(HANDOFF_CHIP_RESULTS)/6_final.odb HANDOFF_CHIP_GDS=$(HANDOFF_CHIP_RESULTS)/6_final.gds \
	RCX_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules PYTHON_EXE=$(PYTHON_EXE) \
	  scripts/handoff.sh
