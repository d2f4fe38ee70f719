# =====================================================================
# cts_repair.tcl
# Port budgets on the built tree, then timing repair
# =====================================================================

global part_clock_pins

# ---------------------------------------------------------------------
# Partition clock pins on the register tree
# ---------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The partition's insertion delay at SS, from its timing view
set view [open $::env(PART_LIBS)/rte_part_slow.lib]
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $view] -> insertion]} {
    utl::error FLW 405 "no max_clock_tree_path in rte_part_slow.lib"
}
close $view

# The registers' mean arrival
set total 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
}
if {$count == 0} {
    utl::error FLW 406 "no scan flop on the clock tree"
}
set mean [expr {$total / $count}]
set target [expr {$mean - $insertion}]

# Candidates: the clock port's net and every clock buffer output that
# reaches the port through buffers alone, so that no gate stops a
# partition's clock
proc buffer_path_to_root {inst root} {
    for {set hops 0} {$hops < 32} {incr hops} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {$net eq $root} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        set inst $driver
    }
    return 0
}

set root [[$block findBTerm clk] getNet]
set candidates {}
foreach cell [get_cells clk*] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || ![buffer_path_to_root $inst $root]} {
        continue
    }
    set arrival [get_property [get_pins -of_objects $cell -filter "direction==output"] arrival_max_rise]
    lappend candidates [list [$output getNet] $arrival [$inst getLocation]]
}
if {[llength $candidates] == 0} {
    utl::error FLW 407 "no ungated clock buffer for the partitions"
}

# Each partition on the candidate nearest the target, counting about
# 0.5 ps a micron for the wire to its clock pin
foreach clock_pin $part_clock_pins {
    set box [$clock_pin getBBox]
    set pin_x [$box xMin]
    set pin_y [$box yMin]
    set best {}
    set best_cost 0
    foreach candidate $candidates {
        lassign $candidate net arrival location
        set distance [expr {(abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)) / double($dbu)}]
        set cost [expr {abs($arrival + 0.5 * $distance - $target)}]
        if {$best eq {} || $cost < $best_cost} {
            set best [list $net $arrival $distance]
            set best_cost $cost
        }
    }
    lassign $best net arrival distance
    $clock_pin connect $net
    utl::info FLW 408 [format "%s clock on %s: arrival %.1f ps, %.1f um away, target %.1f ps (mean %.1f less %.1f)" \
        [[$clock_pin getInst] getName] [$net getName] $arrival $distance $target $mean $insertion]
}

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

repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
