# =====================================================================
# route.mk
# ORFS routing settings
# =====================================================================

# ---------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------

# Repair buffers arrive after the grid's rules were applied
export POST_GLOBAL_ROUTE_TCL = $(PART_FLOW)/supply_connect.tcl
