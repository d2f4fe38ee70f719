# =====================================================================
# cts.mk
# ORFS clock tree settings of the rte_top level
# =====================================================================

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------

# The tree builder reads each partition's insertion delay from its
# Liberty (max_clock_tree_path) and balances its clock pin to it.
export PRE_CTS_TCL  = $(TOP_FLOW)/cts_setup.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Timing is repaired in the hook, after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/cts_repair.tcl
export TOP_SDC                = $(TOP_FLOW)/rte_top.sdc

# Hold repair after the tree and at global route aims 20 ps past zero
export HOLD_SLACK_MARGIN = 20
