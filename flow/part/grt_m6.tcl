# =====================================================================
# grt_m6.tcl
# M6 left to the top outside a window over the list SRAMs
# =====================================================================

# The four list SRAMs close M1 to M4 over a block of about 35 x 85 um in
# the partition's middle, so signals that cross it east to west need M6.
# Everywhere else M6 has no capacity for the partition's signals, so that
# the top's horizontal wiring passes over the partition there.
source [file join [file dirname [info script]] m6_window.tcl]
lassign [m6_window] x0 y0 x1 y1
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# South and north of the window over the full width, then west and east
# of it
foreach area [list \
        [list 0 0 $width $y0] \
        [list 0 $y1 $width $height] \
        [list 0 $y0 $x0 $y1] \
        [list $x1 $y0 $width $y1]] {
    set_global_routing_region_adjustment $area -layer M6 -adjustment 1.0
}
utl::info FLW 947 [format "M6 open to signals only over %.2f %.2f %.2f %.2f (%.1f x %.1f um)" \
    $x0 $y0 $x1 $y1 [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
