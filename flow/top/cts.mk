# =====================================================================
# cts.mk
# ORFS clock tree settings of the rte_top level
# =====================================================================

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------

# The tree builder reads each partition's insertion delay from its
# Liberty (max_clock_tree_path) and balances its clock pin to it.
export PRE_CTS_TCL = $(TOP_FLOW)/cts_setup.tcl

# A buffer at least every 60 um, since the tree's wires cross the
# partitions between channels; three sizes for the levels
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
    -distance_between_buffers 60 \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# Timing is repaired in the hook, after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/cts_repair.tcl
export TOP_SDC                = $(TOP_FLOW)/rte_top.sdc

# Hold repair after the tree and at global route aims 20 ps past zero
export HOLD_SLACK_MARGIN = 20
