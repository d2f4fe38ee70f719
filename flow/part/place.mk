# =====================================================================
# place.mk
# ORFS placement settings
# =====================================================================

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL  = $(PART_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(PART_FLOW)/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = $(PART_FLOW)/supply_connect.tcl
# Horizontal pins on M4 alone: the top mirrors partitions about the x
# axis, and the M4 and M6 track grids (offsets 0.012 and 0.016 um on
# pitches of 0.048 and 0.064 um) cannot both meet the top's tracks in a
# mirrored copy, which stops place_macro at the top (MPL-0005).
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PART_FLOW)/scan_stitch.tcl

export PLACE_DENSITY         = 0.58

# Repair design aims 20% inside the slew and capacitance limits: after
# routing, partition sign-off 1 read 380 ps at 53 scan-enable pins of
# leaf_fifo against 320 ps, on a tree that repair had judged from
# placement estimates.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
