# ==============================================================================
# config.mk -- ORFS settings for the chip with its pad ring
# ==============================================================================

IBOC_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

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

export ADDITIONAL_LEFS  = $(IBOC_ROOT)/build/views/iboc_core.lef
export ADDITIONAL_LIBS  = $(IBOC_ROOT)/build/views/iboc_core_slow.lib
export ADDITIONAL_GDS   = $(IBOC_ROOT)/build/views/iboc_core.gds

# ------------------------------------------------------------------------------
# Pad ring
# ------------------------------------------------------------------------------

export FOOTPRINT_TCL    = $(PLATFORM_DIR)/pad.tcl
export DONT_USE_CELLS  += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1
