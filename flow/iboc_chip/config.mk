# ==============================================================================
# config.mk -- ORFS settings for the chip with its pad ring
# ==============================================================================

IBOC_ROOT  ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
CHIP_BUILD ?= $(IBOC_ROOT)/build/flow/iboc_chip
IBOC_VIEWS ?= $(IBOC_ROOT)/build/views

export PLATFORM         = ihp-sg13g2
export DESIGN_NAME      = iboc_chip
export DESIGN_NICKNAME  = iboc_chip

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The core enters as its hardened block; the chip netlist comes from
# flow/iboc_chip/synth.ys.
export SYNTH_NETLIST_FILES = $(IBOC_ROOT)/build/chip/synth/iboc_chip.v
export SDC_FILE            = $(IBOC_ROOT)/constraints/iboc_chip.func.sdc

IO_LIB                  = $(PLATFORM_DIR)/lib/sg13g2_io
STDCELL_LIB             = $(PLATFORM_DIR)/lib/sg13g2_stdcell

export ADDITIONAL_LEFS  = $(IBOC_VIEWS)/iboc_core.lef
IBOC_CORE_GDS          ?= $(IBOC_VIEWS)/iboc_core.gds
export ADDITIONAL_GDS   = $(IBOC_CORE_GDS)
export SLOW_LIB_FILES   = $(STDCELL_LIB)_slow_1p08V_125C.lib $(IO_LIB)_slow_1p08V_3p0V_125C.lib \
                          $(IBOC_VIEWS)/iboc_core_slow.lib
export FAST_LIB_FILES   = $(STDCELL_LIB)_fast_1p32V_m40C.lib $(IO_LIB)_fast_1p32V_3p6V_m40C.lib \
                          $(IBOC_VIEWS)/iboc_core_fast.lib
export TYP_LIB_FILES    = $(STDCELL_LIB)_typ_1p20V_25C.lib $(IO_LIB)_typ_1p2V_3p3V_25C.lib \
                          $(IBOC_VIEWS)/iboc_core_typ.lib
export LIB_FILES        = $(SLOW_LIB_FILES)
export CORNERS          = slow fast

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Die and core, written from the core block's LEF by chip_size.tcl
-include $(CHIP_BUILD)/chip_size.mk

# From the pads inward: offset, supply ring of both nets, then the core
# area, whose gap around the core block takes the antenna diodes
export IBOC_RING_PAD_OFFSET  = 10
export IBOC_RING_WIDTH       = 20
export IBOC_RING_SPACING     = 5
export IBOC_CORE_GAP         = 15
export IBOC_BLOCK_HALO       = 0.96 0

# The block is placed by floorplan.tcl; the macro placer only checks it
export MACRO_PLACE_HALO      = 0 0

# Pad pitch within a group of pads on one edge: the 80 um pad and a 2 um
# filler. The core's pins stand at the same pitch.
export IBOC_PAD_PITCH        = 82

# Core straps on TopMetal2, each net once per pitch, in the lanes that the
# core block's fill leaves free
include $(IBOC_ROOT)/flow/straps.mk

export FOOTPRINT_TCL         = $(IBOC_ROOT)/flow/iboc_chip/floorplan.tcl
export TAPCELL_TCL           = $(IBOC_ROOT)/flow/iboc_chip/rows.tcl
export PDN_TCL               = $(IBOC_ROOT)/flow/iboc_chip/pdn.tcl
export POST_PDN_TCL          = $(IBOC_ROOT)/flow/iboc_chip/pdn_feeds.tcl
export MAKE_TRACKS           = $(IBOC_ROOT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL         = $(IBOC_ROOT)/flow/scripts/fastroute.tcl

export DONT_USE_CELLS       += sg13g2_IOPad*
export DONT_BUFFER_PORTS     = 1

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = TopMetal1

export POST_DETAIL_PLACE_TCL = $(IBOC_ROOT)/flow/iboc_chip/antenna.tcl

# Plain fill in the rows around the block; decap cells break M1.b
export FILL_CELLS            = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
