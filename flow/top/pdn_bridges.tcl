# =====================================================================
# pdn_bridges.tcl
# Partition supply straps joined across vertical channels
# =====================================================================

# A vertical channel's rows reach the M9 mesh through one M5 strap of
# each net and M8 stubs as wide as the channel, and its M9 straps meet
# the rest of the mesh only at the horizontal channels, 175 um apart
# (3.60% drop in channel V2 on top clock tree 7). Partitions side by
# side in a row have their M6 supply straps at the same heights, so
# each strap is joined to its twin by an M6 bridge across the channel,
# with an M5-M6 via on every M5 strap of its net that it crosses.

# M6 shapes of other nets in die coordinates: the partitions'
# obstructions and pins, and the top's own grid
proc bridge_foreign_shapes {net_name} {
    set block [ord::get_db_block]
    set m6 [[ord::get_db_tech] findLayer M6]
    set shapes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set origin [$inst getBBox]
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} {
            utl::error FLW 485 "[$inst getName] stands in $orient, which the bridges do not map"
        }
        foreach obstruction [$master getObstructions] {
            if {[$obstruction getTechLayer] ne $m6} {
                continue
            }
            set x0 [$obstruction xMin]
            set y0 [$obstruction yMin]
            set x1 [$obstruction xMax]
            set y1 [$obstruction yMax]
            if {$orient in {MY R180}} {
                lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
            }
            lappend shapes [list [expr {[$origin xMin] + $x0}] [expr {[$origin yMin] + $y0}] \
                [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}]]
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq $net_name} {
                continue
            }
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer box
                if {$layer eq $m6} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach other [$block getNets] {
        if {[$other getName] eq $net_name || ![$other isSpecial]} {
            continue
        }
        foreach swire [$other getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {[$via getTopLayer] ne $m6 && [$via getBottomLayer] ne $m6} {
                        continue
                    }
                } elseif {[$box getTechLayer] ne $m6} {
                    continue
                }
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

proc bridge_clear {shapes x0 y0 x1 y1} {
    foreach shape $shapes {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
            return 0
        }
    }
    return 1
}

# Shapes of the bridge's own net that do not overlap its height, and so
# would stand apart from it
proc bridge_apart {shapes y0 y1} {
    set apart {}
    foreach shape $shapes {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sy1 <= $y0 || $sy0 >= $y1} {
            lappend apart $shape
        }
    }
    return $apart
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set m6 [[ord::get_db_tech] findLayer M6]

# A bridge keeps the M6 spacing from other nets and overlaps each
# strap's end by 0.5 um
set spacing [expr {round(0.096 * $dbu)}]
set overlap [expr {round(0.5 * $dbu)}]

# M5-M6 via of the top's own straps
set bridge_via ""
foreach via [$block getVias] {
    if {[string match via5_6_120_288_* [$via getName]]} {
        set bridge_via $via
        break
    }
}
if {$bridge_via eq ""} {
    utl::error FLW 481 "no M5-M6 via of the top's straps to bridge with"
}

# ---------------------------------------------------------------------
# Partition rows, west to east
# ---------------------------------------------------------------------

set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rte_part"} {
        set box [$inst getBBox]
        dict lappend rows "[$box yMin] [$inst getOrient]" [list [$box xMin] $inst]
    }
}
if {[dict size $rows] == 0} {
    utl::error FLW 482 "no rte_part instance to bridge"
}

# ---------------------------------------------------------------------
# Bridges and their vias
# ---------------------------------------------------------------------

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set foreign [bridge_foreign_shapes $net_name]
    set m5_straps {}
    set m5_cuts {}
    set m6_own {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m5} {
                lappend m5_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {![$box isVia] && [$box getTechLayer] eq $m6} {
                lappend m6_own [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[$via getBottomLayer] eq $m5} {
                    lappend m5_cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set made 0
    set left_out 0
    set vias 0
    set shared 0
    dict for {key members} $rows {
        set members [lsort -integer -index 0 $members]
        foreach west [lrange $members 0 end-1] east [lrange $members 1 end] {
            set west_inst [lindex $west 1]
            set east_inst [lindex $east 1]
            set channel_low  [[$west_inst getBBox] xMax]
            set channel_high [[$east_inst getBBox] xMin]

            array unset east_start
            foreach geometry [[$east_inst findITerm $net_name] getGeometries] {
                lassign $geometry layer box
                if {$layer eq $m6} {
                    set east_start([$box yMin],[$box yMax]) [$box xMin]
                }
            }

            foreach geometry [[$west_inst findITerm $net_name] getGeometries] {
                lassign $geometry layer box
                if {$layer ne $m6} {
                    continue
                }
                set y0 [$box yMin]
                set y1 [$box yMax]
                set west_end [$box xMax]
                if {![info exists east_start($y0,$y1)] || \
                    ![bridge_clear $foreign [expr {$west_end + 1}] [expr {$y0 - $spacing}] \
                          [expr {$east_start($y0,$y1) - 1}] [expr {$y1 + $spacing}]] || \
                    ![bridge_clear [bridge_apart $m6_own $y0 $y1] [expr {$west_end + 1}] \
                          [expr {$y0 - $spacing}] [expr {$east_start($y0,$y1) - 1}] [expr {$y1 + $spacing}]]} {
                    incr left_out
                    continue
                }
                odb::dbSBox_create $swire $m6 [expr {$west_end - $overlap}] $y0 \
                    [expr {$east_start($y0,$y1) + $overlap}] $y1 STRIPE
                incr made
                # Where the strap already has an M5 cut within a spacing
                # of the bridge, that cut joins the two, and a second one
                # would stand too close to it
                foreach strap $m5_straps {
                    lassign $strap sx0 sy0 sx1 sy1
                    if {$sx0 < $channel_low || $sx1 > $channel_high || $sy0 > $y0 || $sy1 < $y1} {
                        continue
                    }
                    if {![bridge_clear $m5_cuts $sx0 [expr {$y0 - $spacing}] $sx1 [expr {$y1 + $spacing}]]} {
                        incr shared
                        continue
                    }
                    odb::dbSBox_create $swire $bridge_via [expr {($sx0 + $sx1) / 2}] \
                        [expr {($y0 + $y1) / 2}] STRIPE
                    incr vias
                }
            }
        }
    }
    utl::info FLW 483 "$net_name: $made M6 bridges across the vertical channels, $left_out left out, $vias M5-M6 vias, $shared crossings on an existing cut"
    if {$made == 0} {
        utl::error FLW 484 "no $net_name bridge could be made"
    }
}

# Partition joins, then the stacked vias' M7 pads once the grid is whole
source [file join [file dirname [info script]] pdn_partition_joins.tcl]
source [file join [file dirname [info script]] pdn_stack_pads.tcl]
