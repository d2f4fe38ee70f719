# =====================================================================
# pdn_stack_pads.tcl
# M7 pads of the supply mesh's stacked vias, as large as the deck asks
# =====================================================================

# The mesh joins M5 and M6 straps to the M8 mesh through M7, where it
# has no M7 wire of its own. The kit's via rule M8_M7 gives V7 no M7
# enclosure, and M7_M6widePWR1p152 gives a 0.288 um strap's V6 an M7 pad
# 32 nm tall, so the deck marks every such V7 (V7.M7.EN.1: 11 nm on two
# opposite sides) and every such pad (M7.W.5: 44 nm tall at least): 7,321
# and 4,978 markers in a fifth of top route 10's windows. Each M7 pad of
# a supply via is drawn again here as one rectangle that encloses the
# via's V7 cuts by 11 nm on the south and north and stands 54 nm tall at
# least. Its width stays that of the via's cuts, which V6.M7.AUX.2 and
# V7.M8.AUX.2 ask for.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set v7 [$tech findLayer V7]
set dbu [$block getDbUnitsPerMicron]
set pad_enclosure [expr {round(0.011 * $dbu)}]
set pad_height [expr {round(0.054 * $dbu)}]

# The M7 shapes of one net that touch each other (a stack's via pads
# and the fill that the grid builder draws between them) form one pad;
# its bounding box, stretched over the V7 cuts and made tall enough, is
# drawn over them, so that the merged M7 is that rectangle.
proc find_root {parent_name i} {
    upvar 1 $parent_name parent
    while {[lindex $parent $i] != $i} {
        set i [lindex $parent $i]
    }
    return $i
}

proc stack_pads {net m7 v7 pad_enclosure} {
    set shapes {}
    set cuts {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[$box getTechLayer] eq $m7} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[$via getTopLayer] ne $m7 && [$via getBottomLayer] ne $m7} {
                continue
            }
            lassign [$box getViaXY] x y
            set via_cuts {}
            set pad_index -1
            foreach shape [$via getBoxes] {
                set rect [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                    [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
                if {[$shape getTechLayer] eq $m7} {
                    set pad_index [llength $shapes]
                    lappend shapes $rect
                } elseif {[$shape getTechLayer] eq $v7} {
                    lappend via_cuts $rect
                }
            }
            if {$pad_index < 0} {
                utl::error FLW 486 "supply via [$via getName] at ($x, $y) has no M7 shape"
            }
            foreach cut $via_cuts {
                lappend cuts [list $pad_index {*}$cut]
            }
        }
    }
    # Clusters of touching shapes, found through a hash of 1 um bins
    set bin 1000
    set parent {}
    for {set i 0} {$i < [llength $shapes]} {incr i} {
        lappend parent $i
    }
    array set bins {}
    for {set i 0} {$i < [llength $shapes]} {incr i} {
        lassign [lindex $shapes $i] x0 y0 x1 y1
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                if {[info exists bins($bx,$by)]} {
                    foreach j $bins($bx,$by) {
                        lassign [lindex $shapes $j] u0 v0 u1 v1
                        if {$u0 <= $x1 && $x0 <= $u1 && $v0 <= $y1 && $y0 <= $v1} {
                            set ri [find_root parent $i]
                            set rj [find_root parent $j]
                            if {$ri != $rj} {
                                lset parent $ri $rj
                            }
                        }
                    }
                }
                lappend bins($bx,$by) $i
            }
        }
    }
    array set boxes {}
    for {set i 0} {$i < [llength $shapes]} {incr i} {
        set root [find_root parent $i]
        lassign [lindex $shapes $i] x0 y0 x1 y1
        if {[info exists boxes($root)]} {
            lassign $boxes($root) u0 v0 u1 v1
            set boxes($root) [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] \
                [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
        } else {
            set boxes($root) [list $x0 $y0 $x1 $y1]
        }
    }
    foreach cut $cuts {
        lassign $cut index cx0 cy0 cx1 cy1
        set root [find_root parent $index]
        lassign $boxes($root) x0 y0 x1 y1
        set boxes($root) [list $x0 [expr {min($y0, $cy0 - $pad_enclosure)}] \
            $x1 [expr {max($y1, $cy1 + $pad_enclosure)}]]
    }
    set pad_list {}
    foreach root [array names boxes] {
        lappend pad_list $boxes($root)
    }
    return $pad_list
}

set pads 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pad_list [stack_pads $net $m7 $v7 $pad_enclosure]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach pad $pad_list {
        lassign $pad x0 y0 x1 y1
        if {$y1 - $y0 < $pad_height} {
            set middle [expr {($y0 + $y1) / 2}]
            set y0 [expr {$middle - $pad_height / 2}]
            set y1 [expr {$y0 + $pad_height}]
        }
        odb::dbSBox_create $swire $m7 $x0 $y0 $x1 $y1 STRIPE
        incr pads
    }
}
utl::info FLW 487 "$pads M7 pads drawn at the supply mesh's stacked vias"
