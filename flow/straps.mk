# ==============================================================================
# straps.mk -- the chip's TopMetal2 straps over the core block
# ==============================================================================

# The chip's grid and the core's fill both read these. The straps cross the
# block in lanes that the block's own TopMetal2 fill leaves free, since fill
# must keep 3 um from them (TM2Fil.c).

# Strap width and the pitch at which each net repeats, in um
export IBOC_STRAP_WIDTH = 10
export IBOC_STRAP_PITCH = 100

# Centre of the lowest lane above the block's lower edge, in um; the lanes
# repeat every half pitch, one for each net in turn.
export IBOC_STRAP_LANE  = 25
