# =====================================================================
# route.mk
# ORFS routing settings
# =====================================================================

# ---------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------

# M6 only over the list SRAMs (flow/part/grt_m6.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(PART_FLOW)/grt_m6.tcl

# Repair buffers arrive after the grid's rules were applied
export POST_GLOBAL_ROUTE_TCL = $(PART_FLOW)/supply_connect.tcl
