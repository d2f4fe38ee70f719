# =====================================================================
# cts.mk
# ORFS clock tree settings
# =====================================================================

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------

# Port budgets follow the built tree, so repair waits for the constraints
# to be read again in the hook after the tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PART_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(PART_FLOW)/cts_post.tcl
export PART_SDC               = $(PART_FLOW)/rte_part.sdc

# The flow's own arguments, with -balance_levels added. Partition
# sign-off 1 found the sinks in three groups near 0.28, 0.33 and 0.38 ns
# at SS, one buffer level apart, and port registers up to 81 ps from the
# mean against the 50 ps allowed: the builder had given clock-gate
# branches and free branches different numbers of levels.
# Branches that span the block, such as a node_buf half's, were left with
# 37 fF of unbuffered wire and 386 ps of slew at a leaf buffer, hence a
# buffer at least every 60 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
    -distance_between_buffers 60 \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# Repair after the tree aims 20 ps past zero setup slack: partition
# sign-off 1 missed by 6.9 ps on node pins that the flow had closed.
export SETUP_SLACK_MARGIN = 20
