# =====================================================================
# bump_sources.tcl
# Bump sites as sign-off power sources
# =====================================================================

# TOP_DB=DB.odb TOP_SOURCES=FILE openroad -exit -no_init flow/top/bump_sources.tcl
# writes the power sources of signoff/rte_top.toml to FILE

read_db $::env(TOP_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set part_size [expr {[[[ord::get_db] findMaster rte_part] getWidth] / double($dbu)}]
set ::env(TOP_FLOW) [file dirname [info script]]
source $::env(TOP_FLOW)/outline.tcl

# ---------------------------------------------------------------------
# M9 straps by net
# ---------------------------------------------------------------------

set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

proc on_strap {straps net_name x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    foreach box [dict get $straps $net_name] {
        lassign $box lx ly ux uy
        if {$px >= $lx && $px <= $ux && $py >= $ly && $py <= $uy} {
            return 1
        }
    }
    return 0
}

# ---------------------------------------------------------------------
# Sites and their feed points
# ---------------------------------------------------------------------

# A 16 um pad stands wholly on the die. Under it, each of its net's two
# M9 straps is fed at three points, 6 um apart.
set pad_half 8.0
set points {VDD {} VSS {}}
set sites {VDD 0 VSS 0}
for {set column 0} {$bump_x0 + $column * $bump_pitch <= $die_width - $pad_half} {incr column} {
    for {set row 0} {$bump_y0 + $row * $bump_pitch <= $die_height - $pad_half} {incr row} {
        set x [expr {$bump_x0 + $column * $bump_pitch}]
        set y [expr {$bump_y0 + $row * $bump_pitch}]
        if {$x < $pad_half || $y < $pad_half} {
            continue
        }
        if {$x + $pad_half > $corner_x && $y + $pad_half > $corner_y} {
            continue
        }
        set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        set strap_xs [expr {$net_name eq "VDD" ? [list [expr {$x - 2}] [expr {$x + 6}]] : [list [expr {$x + 2}] [expr {$x - 6}]]}]
        set found 0
        foreach strap_x $strap_xs {
            foreach strap_y [list [expr {$y - 6}] $y [expr {$y + 6}]] {
                if {[on_strap $straps $net_name $strap_x $strap_y]} {
                    dict lappend points $net_name [format {["M9", %.3f, %.3f]} $strap_x $strap_y]
                    incr found
                }
            }
        }
        if {$found} {
            dict incr sites $net_name
        }
    }
}

set output [open $::env(TOP_SOURCES) w]
puts $output "# [dict get $sites VDD] VDD and [dict get $sites VSS] VSS bump sites on a [format %g $bump_pitch] um lattice"
foreach net_name {VDD VSS} {
    puts $output "sources.$net_name = \["
    set chunk {}
    foreach point [dict get $points $net_name] {
        lappend chunk $point
        if {[llength $chunk] == 3} {
            puts $output "    [join $chunk {, }],"
            set chunk {}
        }
    }
    if {[llength $chunk]} {
        puts $output "    [join $chunk {, }],"
    }
    puts $output "\]"
}
close $output
