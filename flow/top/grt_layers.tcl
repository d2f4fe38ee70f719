# =====================================================================
# grt_layers.tcl
# Global-route layer range that keeps M7 open over the partitions
# =====================================================================

# The global router blocks the top layer of its range over a macro that
# obstructs the layer below it. The partitions obstruct M1 to M6, so
# with M2 to M7 the router closes M7 over all eight of them and every
# vertical wire takes a channel (trial route of top placement 8: 440,613
# overflow, and a test net between the strips detoured through channel
# V2). M8 therefore joins the range for global routing only, under an
# obstruction over the whole die that leaves it no capacity; M7 is then
# not the top layer and stays open over the partitions. grt_restore.tcl
# removes the obstruction and the range after the route.

set grt_block [ord::get_db_block]
set grt_die [$grt_block getDieArea]
set ::grt_m8_obstruction [odb::dbObstruction_create $grt_block \
    [[ord::get_db_tech] findLayer M8] \
    [$grt_die xMin] [$grt_die yMin] [$grt_die xMax] [$grt_die yMax]]
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M7 0.25
# Over a partition a gcell edge on M6 or M7 holds only the few tracks that
# the partition's own M6 and the grid's via stacks leave, and the
# adjustment takes a whole track off each of them: on top placement 16,
# trial routes of the same placement overflowed by 34,527 with M6 and M7
# at 0.25, 24,127 at 0.10 and 10,454 at 0 (runs/top-route-10.rst). These
# layers hold no pin of the top's standard cells, so they keep their full
# capacity.
set_global_routing_layer_adjustment M6-M7 0.0
utl::info FLW 447 "global route on M2-M8 with M8 obstructed over the die"

# The tree's root nets carry the tree builder's non-default rule. With
# the top's overflow, the router gave up the rule on a few of them in
# each round and began the round again (GRT-0273): on top clock tree 6,
# 62 of 330 nets in four rounds of some eight minutes each. The rule is
# taken off every net before the route instead.
set grt_ndr_nets 0
foreach net [$grt_block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr grt_ndr_nets
    }
}
utl::info FLW 450 "non-default rule taken off $grt_ndr_nets clock nets before the global route"

# The flow's global-route stage ends with an incremental route (around
# its power recovery) that it calls without -allow_congestion, so while
# the top still overflows that route stopped the stage (GRT-0116 on top
# clock tree 6). Within this stage the incremental route allows the
# congestion as the first one does.
if {[info commands ::grt_global_route_stock] eq ""} {
    rename ::global_route ::grt_global_route_stock
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list ::grt_global_route_stock {*}$args]
    }
}
