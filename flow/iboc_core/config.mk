# ==============================================================================
# config.mk -- ORFS settings for the iboc_core partition
# ==============================================================================

IBOC_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_BUILD ?= $(IBOC_ROOT)/build/flow/iboc_core

export PLATFORM         = ihp-sg13g2
export DESIGN_NAME      = iboc_core
export DESIGN_NICKNAME  = iboc_core

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The chip top is the other level and stays out of the partition.
export VERILOG_FILES    = $(sort $(filter-out %/iboc_chip.v,$(wildcard $(IBOC_ROOT)/rtl/*.v)))
export SDC_FILE         = $(IBOC_ROOT)/constraints/iboc_core.flow.sdc
export IBOC_SDC         = $(SDC_FILE)

SRAM_DIR                = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS             = RM_IHPSG13_1P_2048x64_c2_bm_bist \
                          RM_IHPSG13_1P_256x64_c2_bm_bist \
                          RM_IHPSG13_1P_256x48_c2_bm_bist \
                          RM_IHPSG13_1P_256x32_c2_bm_bist
STDCELL_LIB             = $(PLATFORM_DIR)/lib/sg13g2_stdcell

export ADDITIONAL_LEFS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS   = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export SLOW_LIB_FILES   = $(STDCELL_LIB)_slow_1p08V_125C.lib \
                          $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES   = $(STDCELL_LIB)_fast_1p32V_m40C.lib \
                          $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES    = $(STDCELL_LIB)_typ_1p20V_25C.lib \
                          $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Synthesis maps at the sign-off corner, not the platform's typical one.
export LIB_FILES        = $(SLOW_LIB_FILES)
export CORNERS          = slow fast

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS = 11111
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1
export SYNTH_HIERARCHICAL     = 0

# The lookup tables and small FIFOs of the RTL are inferred arrays of up to
# 256 x 32 bits, built from cells.
export SYNTH_MEMORY_MAX_BITS  = 8192

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core and die size, written from the synthesized area by core_size.tcl.
# The target counts cells and macros over the core once the clock tree and
# repair have added CELL_GROWTH to the synthesized cell area.
-include $(FLOW_BUILD)/core_size.mk

export CORE_UTIL_TARGET       = 53
export CELL_GROWTH            = 0.15
export IBOC_UTIL_TOLERANCE    = 1.5
export IBOC_CORE_MARGIN       = 10

# Macro rows, channels and pins
export CHANNEL_WIDTH          = 60
export IBOC_MACRO_HALO        = 10 10
export MACRO_PLACE_HALO       = $(IBOC_MACRO_HALO)
# West, north and east pins stand at the chip's pad pitch, facing their pads
export IBOC_PIN_PITCH         = 82

export MAKE_TRACKS            = $(IBOC_ROOT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL          = $(IBOC_ROOT)/flow/scripts/fastroute.tcl
export POST_FLOORPLAN_TCL     = $(IBOC_ROOT)/flow/scripts/floorplan.tcl
export IO_CONSTRAINTS         = $(IBOC_ROOT)/flow/scripts/pins.tcl
export TAPCELL_TCL            = $(IBOC_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL                = $(IBOC_ROOT)/flow/scripts/pdn.tcl

export LAYER_PARASITICS_FILE  = $(IBOC_ROOT)/flow/scripts/layer_rc.tcl

export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = TopMetal1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Cells fill about a fifth of the free area. A local density of 0.45 keeps
# each unit together and leaves the routes room: at 0.55 the north-west
# corner and the SRAM pin channels packed 55 to 85% of each 100 um bin,
# and about 300 nets detoured three times their span.
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(IBOC_ROOT)/flow/scripts/global_place.tcl
export POST_RESIZE_TCL        = $(IBOC_ROOT)/flow/scripts/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL  = $(IBOC_ROOT)/flow/scripts/connect_supplies.tcl

# ------------------------------------------------------------------------------
# Clock tree, routing and finishing
# ------------------------------------------------------------------------------

# Settings of the stages after placement stand apart, so that a change there
# does not rebuild synthesis and placement.
include $(IBOC_ROOT)/flow/iboc_core/backend.mk
