# =====================================================================
# floorplan.mk
# ORFS floorplan, grid and routing layer settings
# =====================================================================

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------

# Square outline from the first synthesis at 53% utilization:
#   cells 9,400 um2 + SRAMs 4,213 um2 = 13,613 um2, over 0.53 = 25,686 um2
#   core side 160.27 um, taken as 160.38 um (2,970 sites, 594 rows)
#   die side 162.54 um with a margin of 1.08 um for pin access
export DIE_AREA  = 0 0 162.54 162.54
export CORE_AREA = 1.08 1.08 161.46 161.46

export MACRO_PLACEMENT_TCL = $(PART_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export POST_FLOORPLAN_TCL = $(PART_FLOW)/scan_replace.tcl

# The repair before placement takes the worst 5% of the violating
# endpoints only: all 453 of the first synthesis still ran after 9 minutes.
export TNS_END_PERCENT = 5
export PDN_TCL            = $(PART_FLOW)/pdn.tcl

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

