# =====================================================================
# macro_place.tcl
# Ray and list SRAM placement from the data flow
# =====================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set center_x [expr {($core_lx + $core_ux) / 2}]
set center_y [expr {($core_ly + $core_uy) / 2}]

# ---------------------------------------------------------------------
# SRAMs by master
# ---------------------------------------------------------------------

set ray_rams {}
set list_rams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
        lappend ray_rams [$inst getName]
    }
    if {$master eq "fakeram7_256x32"} {
        lappend list_rams [$inst getName]
    }
}
set ray_rams [lsort -dictionary $ray_rams]
set list_rams [lsort -dictionary $list_rams]

if {[llength $ray_rams] != 2 || [llength $list_rams] != 4} {
    utl::error FLW 901 "expected 2 ray SRAMs and 4 list SRAMs, found [llength $ray_rams] and [llength $list_rams]"
}

set ray_width 16.72
set ray_height 84.0
set list_width 8.36
set list_height 42.0

# ---------------------------------------------------------------------
# Ray SRAMs
# ---------------------------------------------------------------------

# Both stand flush with the side edges, centred in height. Their pins are
# on the left edge of the master, so the west one is mirrored to face the
# box-test logic between them.
set ray_y [expr {$center_y - $ray_height / 2}]

place_macro -macro_name [lindex $ray_rams 0] \
    -location [list $core_lx $ray_y] -orientation MY
place_macro -macro_name [lindex $ray_rams 1] \
    -location [list [expr {$core_ux - $ray_width}] $ray_y] -orientation R0

# ---------------------------------------------------------------------
# List SRAMs
# ---------------------------------------------------------------------

# Two mirrored pairs in the centre, between the ray SRAM reads: each pair's
# pins face the list_mgr channel, and the upper pair is flipped about x so
# that the four address and control pin groups meet at the middle.
set list_channel 18.0
set list_gap 0.54
set left_x [expr {$center_x - $list_channel / 2 - $list_width}]
set right_x [expr {$center_x + $list_channel / 2}]
set lower_y [expr {$center_y - $list_gap / 2 - $list_height}]
set upper_y [expr {$center_y + $list_gap / 2}]

place_macro -macro_name [lindex $list_rams 0] \
    -location [list $left_x $lower_y] -orientation MY
place_macro -macro_name [lindex $list_rams 1] \
    -location [list $right_x $lower_y] -orientation R0
place_macro -macro_name [lindex $list_rams 2] \
    -location [list $left_x $upper_y] -orientation R180
place_macro -macro_name [lindex $list_rams 3] \
    -location [list $right_x $upper_y] -orientation MX
