# =====================================================================
# m6_window.tcl
# The partition's M6 signal window over the list SRAMs
# =====================================================================

# The list SRAMs' bounding box, widened by 12 um to the east and west and
# 4 um to the north and south, in um
proc m6_window {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
            lappend boxes [$inst getBBox]
        }
    }
    if {[llength $boxes] != 4} {
        utl::error FLW 948 "expected 4 list SRAMs, found [llength $boxes]"
    }
    set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($dbu) - 12.0}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / double($dbu) - 4.0}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($dbu) + 12.0}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / double($dbu) + 4.0}]
    return [list $x0 $y0 $x1 $y1]
}
