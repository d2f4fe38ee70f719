# =====================================================================
# cts.mk
# ORFS clock tree settings of the rte_top level
# =====================================================================

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------

# The hooks group the sinks onto taps ahead of the tree and build the
# trunk from the port to the taps and the partitions after it.
# clock_taps.tcl adds the taps' and clock gates' nets to CTS_ARGS as
# -clk_nets. Without -no_obstruction_aware the builder moved the local
# trees' buffers to the edges of the sensor's keep-out, up to 100 um
# from their registers. A buffer at least every 60 um, and three sizes
# for the levels. CTS_ARGS replaces the stock arguments, -repair_clock_nets
# among them, which flow/top/cts_repair.tcl runs after the trunk instead.
export PRE_CTS_TCL = $(TOP_FLOW)/cts_setup.tcl
export CTS_ARGS    = -sink_clustering_enable -no_obstruction_aware \
    -distance_between_buffers 60 \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# Timing is repaired in the hook, after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/cts_repair.tcl
export TOP_SDC                = $(TOP_FLOW)/rte_top.sdc

# Hold repair after the tree and at global route aims 20 ps past zero
export HOLD_SLACK_MARGIN = 20
