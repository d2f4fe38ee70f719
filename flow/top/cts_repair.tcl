# =====================================================================
# cts_repair.tcl
# Port budgets on the built tree, then timing repair
# =====================================================================

global part_clock_pins

# ---------------------------------------------------------------------
# Partition clock branches
# ---------------------------------------------------------------------

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The partition's insertion delay at SS, from its timing view
set view [open $::env(PART_LIBS)/rte_part_slow.lib]
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $view] -> insertion]} {
    utl::error FLW 405 "no max_clock_tree_path in rte_part_slow.lib"
}
close $view

# Each partition's clock pin arrives at the registers' mean less the
# insertion delay, through buffers placed along the channels
source [file join [file dirname [info script]] clock_branches.tcl]

# ---------------------------------------------------------------------
# Constraints on the built tree
# ---------------------------------------------------------------------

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

# The register tree still spreads over several hundred picoseconds. An
# unbounded repair did not converge in half an hour on it, and hold
# repair on top placement 8 added 600 buffers in ten minutes against
# 240 ps of skew-driven shift hold, so this pass repairs setup only and
# leaves hold to a later tree.
if {[catch {repair_timing -setup -setup_margin 0 -max_passes 40 -verbose} message]} {
    utl::warn FLW 409 "setup repair after the tree stopped: $message"
}
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
