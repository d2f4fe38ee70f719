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
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M5

export PLACE_DENSITY         = 0.58
