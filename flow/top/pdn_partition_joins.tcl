# =====================================================================
# pdn_partition_joins.tcl
# M7 jumpers from partition M6 straps to M8
# =====================================================================

# Every partition M6 strap lies under the 1.0 um gap between two M8
# straps, 0.164 um from the edge of its own net's strap, where pdngen
# cannot reach it. A join is one M7 track wide: four V6 cuts in one
# column on the M6 strap, four V7 cuts in one column just inside the M8
# strap's edge, and the M7 bar between them. The cuts stand at a 78 nm
# pitch, which keeps the deck's 45 nm between cuts. The VDD and VSS
# jumpers of a pair share one track, 96 nm apart end to end.
#
# The jumpers stand in columns on every 24th M7 track (1.536 um), 4.1%
# of the tracks over a partition, so that the top's signals cross the
# partitions on the other tracks. Pads 0.64 um wide on an earlier grid
# left the global router too few M7 tracks across the partitions. One
# column stands on the track nearest the straps' middle, where sign-off's
# solver draws each partition's current from its pins.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]

set column_tracks 24
set cut_rows 4
set cut_size [expr {round(0.032 * $dbu)}]
set cut_spacing [expr {round(0.046 * $dbu)}]
set enclosure [expr {round(0.011 * $dbu)}]
set array_height [expr {$cut_rows * $cut_size + ($cut_rows - 1) * $cut_spacing}]

# M8 to M9 cuts at 114 nm, as the top grid's
set v8_size [expr {round(0.040 * $dbu)}]
set v8_spacing [expr {round(0.074 * $dbu)}]
set v8_enclosure [expr {round(0.020 * $dbu)}]

# Joins keep this far from a strap's ends, and reach an M8 strap at
# most this far from their M6 strap
set end_margin [expr {round(0.5 * $dbu)}]
set longest_jumper [expr {round(0.5 * $dbu)}]

# ---------------------------------------------------------------------
# Shapes
# ---------------------------------------------------------------------

proc layer_boxes {net layer} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# The pieces of the net's M8 strap nearest an M6 strap that run along
# it, and their distance from it
proc nearest_pieces {boxes box} {
    set pieces {}
    set nearest {}
    foreach strap $boxes {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx1 <= [$box xMin] || $sx0 >= [$box xMax]} {
            continue
        }
        set distance [expr {max($sy0 - [$box yMax], [$box yMin] - $sy1, 0)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set pieces {}
        }
        if {$distance == $nearest} {
            lappend pieces $strap
        }
    }
    return [list $nearest $pieces]
}

# ---------------------------------------------------------------------
# Cut arrays
# ---------------------------------------------------------------------

proc join_via {name bottom cut top bottom_x bottom_y top_x top_y} {
    upvar 1 cut_rows cut_rows cut_size cut_size cut_spacing cut_spacing
    set block [ord::get_db_block]
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer $bottom
    $params setCutLayer $cut
    $params setTopLayer $top
    $params setXCutSize $cut_size
    $params setYCutSize $cut_size
    $params setXCutSpacing $cut_spacing
    $params setYCutSpacing $cut_spacing
    $params setNumCutRows $cut_rows
    $params setNumCutCols 1
    $params setXBottomEnclosure $bottom_x
    $params setYBottomEnclosure $bottom_y
    $params setXTopEnclosure $top_x
    $params setYTopEnclosure $top_y
    $via setViaParams $params
    return $via
}

# Enclosures of the kit's via rules M7_M6 and M8_M7, with the M7 pad
# 11 nm past the end cuts as the deck asks
set lower_via [join_via partition_join_v6 $m6 [$tech findLayer V6] $m7 $enclosure 0 0 $enclosure]
set upper_via [join_via partition_join_v7 $m7 [$tech findLayer V7] $m8 0 $enclosure $enclosure 0]

proc v8_via {rows columns} {
    upvar 1 v8_size size v8_spacing spacing v8_enclosure enclosure
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set name partition_edge_v8_${rows}x$columns
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer M8]
    $params setCutLayer [$tech findLayer V8]
    $params setTopLayer [$tech findLayer M9]
    $params setXCutSize $size
    $params setYCutSize $size
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $params setXBottomEnclosure 0
    $params setYBottomEnclosure $enclosure
    $params setXTopEnclosure 0
    $params setYTopEnclosure $enclosure
    $via setViaParams $params
    return $via
}

# ---------------------------------------------------------------------
# M7 columns
# ---------------------------------------------------------------------

set track_grid [$block findTrackGrid $m7]
set track_origin [lindex [$track_grid getGridX] 0]
set track_pitch [expr {[lindex [$track_grid getGridX] 1] - $track_origin}]
set column_pitch [expr {$column_tracks * $track_pitch}]
set half_cut [expr {$cut_size / 2}]

# ---------------------------------------------------------------------
# Edge straps
# ---------------------------------------------------------------------

# The pattern of pdn.tcl has no room for the M8 strap beside the pair
# nearest one edge of a partition, and pdngen leaves out a strap cut by
# the partition's edge. Such a strap is drawn here from the partition's
# edge to 1.0 um short of the next M8 strap, with V8 arrays where the
# M9 straps of its net cross it.
set gap [expr {round(1.0 * $dbu)}]
set m9 [$tech findLayer M9]
set all_m8 [concat [layer_boxes [$block findNet VDD] $m8] [layer_boxes [$block findNet VSS] $m8]]
set edge_straps 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set own_m8 [layer_boxes $net $m8]
    set own_m9 [layer_boxes $net $m9]
    set swire ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "rte_part"} {
            continue
        }
        set bbox [$inst getBBox]
        set px0 [$bbox xMin]
        set px1 [$bbox xMax]
        foreach geometry [[$inst findITerm $net_name] getGeometries] {
            lassign $geometry layer box
            if {$layer ne $m6} {
                continue
            }
            set y0 [$box yMin]
            set y1 [$box yMax]
            lassign [nearest_pieces $own_m8 $box] distance pieces
            if {$distance ne "" && $distance <= $longest_jumper} {
                continue
            }

            # From the nearer edge to 1.0 um short of every other M8
            set south [expr {$y0 - [$bbox yMin] < [$bbox yMax] - $y1}]
            set low [expr {$south ? [$bbox yMin] : $y1}]
            set high [expr {$south ? $y0 : [$bbox yMax]}]
            foreach strap $all_m8 {
                lassign $strap sx0 sy0 sx1 sy1
                if {$sx1 <= $px0 || $sx0 >= $px1} {
                    continue
                }
                if {$sy0 >= $y1} {
                    set high [expr {min($high, $sy0 - $gap)}]
                } elseif {$sy1 <= $y0} {
                    set low [expr {max($low, $sy1 + $gap)}]
                }
            }
            if {$south ? $high < $y0 - $longest_jumper : $low > $y1 + $longest_jumper} {
                continue
            }
            set rows [expr {($high - $low - 2 * $v8_enclosure + $v8_spacing) / ($v8_size + $v8_spacing)}]
            if {$rows < 4} {
                continue
            }
            if {$swire eq ""} {
                set swire [odb::dbSWire_create $net ROUTED]
            }
            odb::dbSBox_create $swire $m8 $px0 $low $px1 $high STRIPE
            lappend own_m8 [list $px0 $low $px1 $high]
            lappend all_m8 [list $px0 $low $px1 $high]
            incr edge_straps

            foreach strap $own_m9 {
                lassign $strap mx0 my0 mx1 my1
                if {$mx0 < $px0 || $mx1 > $px1 || $my0 > $low || $my1 < $high} {
                    continue
                }
                set columns [expr {($mx1 - $mx0 + $v8_spacing) / ($v8_size + $v8_spacing)}]
                odb::dbSBox_create $swire [v8_via $rows $columns] [expr {($mx0 + $mx1) / 2}] [expr {($low + $high) / 2}] STRIPE
            }
        }
    }
}
utl::info FLW 490 "$edge_straps M8 straps drawn along partition edges"

# ---------------------------------------------------------------------
# Joins of each strap
# ---------------------------------------------------------------------

set joins 0
set straps 0
set missed 0
set longest 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set m8_straps [layer_boxes $net $m8]
    set swire [odb::dbSWire_create $net ROUTED]

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "rte_part"} {
            continue
        }
        foreach geometry [[$inst findITerm $net_name] getGeometries] {
            lassign $geometry layer box
            if {$layer ne $m6} {
                continue
            }
            incr straps
            set x0 [$box xMin]
            set x1 [$box xMax]
            set y0 [$box yMin]
            set y1 [$box yMax]
            set centre [expr {($y0 + $y1) / 2}]

            lassign [nearest_pieces $m8_straps $box] distance pieces
            if {$distance eq "" || $distance > $longest_jumper} {
                set pieces {}
            }
            set made 0
            set middle [expr {$track_origin + round(double(($x0 + $x1) / 2 - $track_origin) / $track_pitch) * $track_pitch}]
            foreach piece $pieces {
                lassign $piece sx0 sy0 sx1 sy1
                if {$sy1 - $sy0 < $array_height + 2 * $enclosure} {
                    continue
                }

                # V7 cuts as close to the V6 cuts as the M8 strap allows
                set lowest [expr {$sy0 + $enclosure + $array_height / 2}]
                set highest [expr {$sy1 - $enclosure - $array_height / 2}]
                set upper_y [expr {min(max($centre, $lowest), $highest)}]
                set bar_y0 [expr {min($centre, $upper_y) - $array_height / 2 - $enclosure}]
                set bar_y1 [expr {max($centre, $upper_y) + $array_height / 2 + $enclosure}]
                set longest [expr {max($longest, $bar_y1 - $bar_y0)}]

                set low [expr {max($x0, $sx0) + $end_margin}]
                set high [expr {min($x1, $sx1) - $end_margin}]
                set first [expr {$middle - int(floor(double($middle - $low) / $column_pitch)) * $column_pitch}]
                for {set x $first} {$x <= $high} {incr x $column_pitch} {
                    odb::dbSBox_create $swire $lower_via $x $centre STRIPE
                    odb::dbSBox_create $swire $upper_via $x $upper_y STRIPE
                    odb::dbSBox_create $swire $m7 [expr {$x - $half_cut}] $bar_y0 [expr {$x + $half_cut}] $bar_y1 STRIPE
                    incr made
                }
            }
            if {$made == 0} {
                incr missed
            }
            incr joins $made
        }
    }
}
utl::info FLW 488 "$joins M7 jumpers of $cut_rows cuts a layer join $straps partition straps to M8, longest [expr {$longest / double($dbu)}] um, $missed straps without one"
if {$missed > 0} {
    utl::error FLW 489 "$missed partition supply straps have no M8 strap of their net beside them"
}
