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

export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Branches that span the block, such as a node_buf half's, were left with
# 37 fF of unbuffered wire and 386 ps of slew at a leaf buffer
export CTS_BUF_DISTANCE = 60
