# =====================================================================
# pin_stage_release.tcl
# Pin stage freed for legalization
# =====================================================================

set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^u_ray_intake/} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
if {$released == 0} {
    utl::error FLW 424 "no pin-stage cell held through global placement"
}
utl::info FLW 425 "pin stage: $released cells released"
