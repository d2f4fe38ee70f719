# =====================================================================
# place_repair.tcl
# Setup repair on the legalized placement
# =====================================================================

# The stock placement repairs only slew, load and fanout. The long
# buses to the partitions need their buffers sized and placed for
# setup here, before the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 20 -verbose

# New and resized cells
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
optimize_mirroring
utl::info FLW 446 "Placement violations after setup repair [check_placement -verbose]."
estimate_parasitics -placement
