# =====================================================================
# unit_areas.tcl
# The top's units moved out of the channels after global placement
# =====================================================================

# Sourced by pin_stage_release.tcl, after global placement and before
# legalization. Left free, the placer put the leaf arbiter, the level
# scheduler and parts of the ray intake into the 12 um channels, where
# the node bus needs the horizontal tracks: at a cut through channel H1
# on top clock tree 9, 198 of 508 nets were the leaf arbiter's own and
# 150 the ray intake's wires to its columns, against 112 of the node bus
# (runs/top-place-15.rst). Each unit has an area in a strip or band that
# the floorplan gives to top logic:
#   ray_intake          the south strip
#   ray_column0, 1      the west half of channel V1, V2, beside the ray
#                       pins of its partitions (column 1 up to row 2)
#   ray_column2         the east strip beside partitions 2 and 5
#   level_sched, node_fetch, sensor_if, cfg_regs
#                       the band along the notch faces
#   leaf_arb, leaf_port the north strip west of the band, so that the
#                       leaf links rise on M7 over the partitions
# A cell outside its unit's area moves to the nearest point of it, and
# legalization spreads the cells from there. The global placer's own
# regions are not used: with them it diverged at once (GPL-0304), each
# region counting 63,628 um2 of fixed cells in an area of 3,000 to
# 34,000 um2. Repair and clock buffers, and the cells of other units,
# keep their places.

proc unit_area_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# The point of a box list nearest to (x, y), and its distance
proc unit_area_nearest {boxes x y} {
    set best {}
    foreach box $boxes {
        lassign $box lx ly ux uy
        set px [expr {min(max($x, $lx), $ux)}]
        set py [expr {min(max($y, $ly), $uy)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $px $py $distance]
        }
    }
    return $best
}

# Moves every cell of the units into the boxes (in um); stops if a unit
# has no cell
proc unit_area_move {name boxes units} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts {}
    foreach unit $units {
        dict set counts $unit [list 0 0]
    }
    set far 0.0
    foreach inst [$block getInsts] {
        set unit [lindex [split [$inst getName] /] 0]
        if {![dict exists $counts $unit] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        lassign [dict get $counts $unit] cells moved
        incr cells
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        # The cell's centre, so that the whole cell lands inside
        set cx [expr {($x + [$master getWidth] / 2.0) / $dbu}]
        set cy [expr {($y + [$master getHeight] / 2.0) / $dbu}]
        lassign [unit_area_nearest $boxes $cx $cy] px py distance
        if {$distance > 0} {
            $inst setLocation [expr {round($px * $dbu - [$master getWidth] / 2.0)}] \
                [expr {round($py * $dbu - [$master getHeight] / 2.0)}]
            incr moved
            set far [expr {max($far, $distance)}]
        }
        dict set counts $unit [list $cells $moved]
    }
    set parts {}
    dict for {unit count} $counts {
        lassign $count cells moved
        if {$cells == 0} {
            utl::error FLW 130 "unit area $name: no placed cell of $unit"
        }
        lappend parts "$unit $moved of $cells"
    }
    utl::info FLW 131 [format "unit area %s: %s moved, at most %.1f um" $name [join $parts {, }] $far]
}

# The floorplan's geometry (outline.tcl), and the partitions as placed
if {![info exists part_size]} {
    set part_size [expr {[[[ord::get_db] findMaster rte_part] getWidth] \
        / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
source $::env(TOP_FLOW)/outline.tcl
foreach index {0 1 2 4 5 6 7} {
    lassign [unit_area_box u_part$index] p${index}_lx p${index}_ly p${index}_ux p${index}_uy
}

# Each box stays half a row inside its area, so that a cell centred on
# its edge still lies inside
set inset 0.135
set die_top   [expr {$die_height - $core_margin - $inset}]
set die_right [expr {$die_width - $core_margin - $inset}]
set bottom    [expr {$core_margin + $inset}]
set half_channel [expr {$channel / 2.0}]
set notch_x [expr {$corner_x - $core_margin - $inset}]
set notch_y [expr {$corner_y - $core_margin - $inset}]

unit_area_move intake [list [list $bottom $bottom $die_right [expr {$p0_ly - $inset}]]] \
    {u_ray_intake}
unit_area_move column0 [list [list [expr {$p0_ux + $inset}] [expr {$p0_ly + $inset}] \
    [expr {$p0_ux + $half_channel}] [expr {$p6_uy - $inset}]]] \
    {u_ray_column0}
unit_area_move column1 [list [list [expr {$p1_ux + $inset}] [expr {$p1_ly + $inset}] \
    [expr {$p1_ux + $half_channel}] [expr {$p4_uy - $inset}]]] \
    {u_ray_column1}
unit_area_move column2 [list [list [expr {$p2_ux + $inset}] [expr {$p2_ly + $inset}] \
    [expr {$p2_ux + $channel}] [expr {$p5_uy - $inset}]]] \
    {u_ray_column2}
unit_area_move band [list \
    [list [expr {$p7_ux + $inset}] [expr {$p5_uy + $inset}] $die_right $notch_y] \
    [list [expr {$p7_ux + $inset}] $notch_y $notch_x $die_top]] \
    {u_level_sched u_node_fetch u_sensor_if u_cfg_regs}
unit_area_move leaf [list [list $bottom [expr {$p6_uy + $inset}] [expr {$p7_ux - $inset}] $die_top]] \
    {u_leaf_arb u_leaf_port}
