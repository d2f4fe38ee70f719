# =====================================================================
# channel_blockages.tcl
# Channels closed to global placement by soft blockages
# =====================================================================

# The channels carry the node bus halves, the ray record and the links,
# and left open they drew the top's units (top placement 4: leaf_arb in
# V2 and both horizontal channels, with the east and north strips
# empty). Soft blockages keep global placement out of them, so that the
# units settle in the strips and the apron, while repair and
# legalization may still put buffers there. Hard blockages did the
# same for the units, but their buffers then landed on the partitions
# and were legalized up to 166 um away (top placement 5).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rte_part"} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Each gap between two neighbouring partitions, over their shared span
set closed 0
foreach a $boxes {
    lassign $a alx aly aux auy
    foreach b $boxes {
        lassign $b blx bly bux buy
        set gap_x [expr {$blx - $aux}]
        set gap_y [expr {$bly - $auy}]
        if {$gap_x > 0 && $gap_x < round(20 * $dbu) && $bly < $auy && $buy > $aly} {
            set region [list [expr {$aux / double($dbu)}] [expr {max($aly, $bly) / double($dbu)}] \
                [expr {$blx / double($dbu)}] [expr {min($auy, $buy) / double($dbu)}]]
        } elseif {$gap_y > 0 && $gap_y < round(20 * $dbu) && $blx < $aux && $bux > $alx} {
            set region [list [expr {max($alx, $blx) / double($dbu)}] [expr {$auy / double($dbu)}] \
                [expr {min($aux, $bux) / double($dbu)}] [expr {$bly / double($dbu)}]]
        } else {
            continue
        }
        create_blockage -region $region -soft
        incr closed
    }
}

# Crossings of the channels between four partitions
foreach a $boxes {
    lassign $a alx aly aux auy
    foreach b $boxes {
        lassign $b blx bly bux buy
        if {$blx - $aux > 0 && $blx - $aux < round(20 * $dbu) && $bly - $auy > 0 && $bly - $auy < round(20 * $dbu)} {
            create_blockage -region [list [expr {$aux / double($dbu)}] [expr {$auy / double($dbu)}] \
                [expr {$blx / double($dbu)}] [expr {$bly / double($dbu)}]] -soft
            incr closed
        }
    }
}
if {$closed == 0} {
    utl::error FLW 471 "no channel found between the partitions"
}
utl::info FLW 472 "$closed channel stretches and crossings closed to global placement"
