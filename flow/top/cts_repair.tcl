# =====================================================================
# cts_repair.tcl
# Port budgets on the built tree, then timing repair
# =====================================================================

# The port budgets count from the mean clock arrival at the registers,
# so the constraints are read again once the tree exists. The flow has
# unset SDC_FILE by now, hence TOP_SDC.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------

report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -include_internal_latency

set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunk_nets "[$net getName] ([[$net getNonDefaultRule] getName])"
    }
}
utl::info FLW 401 "[llength $trunk_nets] clock nets under a non-default rule: [lrange $trunk_nets 0 5]"

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
