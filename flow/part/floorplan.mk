# =====================================================================
# floorplan.mk
# ORFS floorplan, grid and routing layer settings
# =====================================================================

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------

# Square outline at the die-area ceiling of 28,400 um2:
#   first full pass, cells and SRAMs on the final database   14,147 um2
#   deeper leaf FIFO lanes, 710 um2 at synthesis, x 1.26      +896 um2
#   expected final area 15,043 um2, which needs a 168.47 um core at 53%
#   largest core within the ceiling 166.32 um (3,080 sites, 616 rows),
#   so 54.4% is expected
#   die side 168.48 um with a margin of 1.08 um for pin access
export DIE_AREA  = 0 0 168.48 168.48
export CORE_AREA = 1.08 1.08 167.40 167.40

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

# Signals route on M2 to M6, but global routing gives them M6 only over
# the list SRAMs, which close M1 to M4 in the partition's middle
# (flow/part/grt_m6.tcl): elsewhere M6 carries only the supply straps and
# is left to the top's horizontal wiring. A trial with signals on M2 to M5
# alone routed without overflow, but its worst setup slack fell from
# -26 ps after the tree to -178.5 ps at global route (u_part_ctrl and
# u_box_setup), since over the list SRAMs only the upright M5 was left.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
