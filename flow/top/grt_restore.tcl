# =====================================================================
# grt_restore.tcl
# Flow's layer range again after global routing
# =====================================================================

# Undoes grt_layers.tcl. M8 had no capacity, so no route guide may use
# it; one that does would lead detailed routing onto the power layer,
# and stops the flow here.

odb::dbObstruction_destroy $::grt_m8_obstruction
set_routing_layers -signal M2-M7 -clock M4-M7

set m8_guides 0
foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] eq "M8"} {
            incr m8_guides
        }
    }
}
if {$m8_guides > 0} {
    utl::error FLW 448 "$m8_guides route guides on M8, which carries power only"
}
utl::info FLW 449 "no route guide on M8; layer range back to M2-M7"
