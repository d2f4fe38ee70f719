# =====================================================================
# ideal_latency.tcl
# Partition clock pins' latency while the clock is ideal
# =====================================================================

# A partition's timing view folds its own clock insertion delay into
# its arcs, and gives that delay as max_clock_tree_path (349 ps at SS)
# and min_clock_tree_path (180 ps). The top's tree later drives each
# partition pin at the registers' mean arrival less the larger figure
# (flow/top/clock_trunk.tcl). With an ideal clock, OpenSTA takes the
# partition's capture clock as the pin less the smaller figure, so each
# path into a partition is credited with the difference (169 ps at SS);
# launches from a partition are counted as after the tree. On top
# placement 12, node_data into the partitions met setup at placement
# (+1.3 ps) and missed by 364 ps after top clock tree 7. Until the tree
# is built, the partition pins' early latency (the capture side of a
# setup check) is therefore set back by the difference.
#
# ideal_latency_apply sets that latency and ideal_latency_remove takes
# it off again, so that the stage's written constraints do not carry it.

proc ideal_latency_figure {text kind} {
    set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
    if {![regexp $kind$pattern $text -> value]} {
        utl::error FLW 461 "no ${kind}_clock_tree_path in the partition's slow view"
    }
    return $value
}

proc ideal_latency_difference {} {
    set file $::env(PART_LIBS)/rte_part_slow.lib
    if {![file readable $file]} {
        utl::error FLW 460 "no partition view $file"
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    set difference [expr {[ideal_latency_figure $text max] - [ideal_latency_figure $text min]}]

    # A view written before the partition's clock tree gives the bare clock
    # net's spread (779 ps from a placed partition), not an insertion delay
    if {$difference > 400.0} {
        utl::error FLW 464 [format "partition clock tree paths differ by %.1f ps in %s; write the views from a database with a clock tree" $difference $file]
    }
    return $difference
}

proc ideal_latency_pins {} {
    set pins [get_pins -quiet u_part*/clk]
    if {[llength $pins] != 8} {
        utl::error FLW 462 "[llength $pins] partition clock pins, eight expected"
    }
    return $pins
}

proc ideal_latency_apply {} {
    set difference [ideal_latency_difference]
    set_clock_latency -min [expr {-$difference}] [ideal_latency_pins]
    utl::info FLW 463 [format "partition clock pins' early latency %.1f ps while the clock is ideal" [expr {-$difference}]]
}

proc ideal_latency_remove {} {
    unset_clock_latency [ideal_latency_pins]
}
