# =====================================================================
# leaf_stage.tcl
# Leaf port cells held beside the leaf pins
# =====================================================================

# leaf_out_ready arrives 450 ps into the cycle and reaches every register
# of the leaf port (the head's pop, each entry's next value and clock
# gate). Left to global placement, the port gathered towards the arbiter
# at the inside corner, about 450 um from its pins (top placement 19).
# Holding only its registers and clock gates beside the pins was not
# enough: the next-value logic between them, 1,254 cells, still spread
# up the west strip towards the arbiter (y = 330 to 680 um against
# registers at 266 to 302 um), so that leaf_out_ready ran 400 um north
# to its gates and back (565 ps of wire, top placement 22).
#
# The whole port is therefore set in the west strip beside the leaf
# pins and held FIRM through global placement. Each bit takes a level
# of three rows: its four entry registers on the first, the gates that
# feed them on the two above. flow/top/pin_stage_release.tcl frees the
# cells for legalization.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------
# Registers by bit and entry, gates
# ---------------------------------------------------------------------

# Entry 0 is the output register of leaf_out_data
set entries {}
set others  {}
set gates   {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_leaf_port/* $name]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^u_leaf_port/leaf_out_data\\?\[(\d+)\\?\]} $name -> bit]} {
        lappend entries [list $bit 0 $inst]
    } elseif {[regexp {^u_leaf_port/g_entry\\?\[(\d+)\\?\]\.entry_q\\?\[(\d+)\\?\]} $name -> entry bit]} {
        lappend entries [list $bit $entry $inst]
    } elseif {[regexp {^(SDF|ICG|DLL)} $master]} {
        lappend others $inst
    } elseif {![[$inst getMaster] isFiller] && [[$inst getMaster] getType] eq "CORE"} {
        lappend gates $inst
    }
}
if {[llength $entries] != 256} {
    utl::error FLW 475 "leaf port has [llength $entries] entry registers, expected 256"
}
set entries [lsort -integer -index 0 [lsort -integer -index 1 $entries]]

# Levels from the south: bits 0 to 31, the count, valid and clock-gate
# latches that every bit reads, bits 32 to 63
set registers [lmap entry [lrange $entries 0 127] {lindex $entry 2}]
set registers [concat $registers $others [lrepeat [expr {(4 - [llength $others] % 4) % 4}] {}]]
set registers [concat $registers [lmap entry [lrange $entries 128 end] {lindex $entry 2}]]
set levels [expr {[llength $registers] / 4}]
set rows_per_level 3

# ---------------------------------------------------------------------
# Rows in the west strip
# ---------------------------------------------------------------------

set row         [lindex [$block getRows] 0]
set site_width  [[$row getSite] getWidth]
set row_height  [[$row getSite] getHeight]
set core        [$block getCoreArea]
set even_orient [$row getOrient]
set odd_orient  [expr {$even_orient eq "R0" ? "MX" : "R0"}]

set column_width 0
foreach inst [concat [lmap entry $entries {lindex $entry 2}] $others] {
    set column_width [expr {max($column_width, [[$inst getMaster] getWidth])}]
}
set column_width [expr {$column_width + $site_width}]

# Centred on the leaf pins
set low  ""
set high ""
foreach bterm [$block getBTerms] {
    if {[string match leaf_out_* [$bterm getName]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set low  [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
        set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    }
}
if {$low eq ""} {
    utl::error FLW 478 "no leaf_out pins for the leaf stage"
}

# The strip's rows end 2 um short of the first column of partitions,
# and a tap cell stands at each end
set first_partition [$block findInst u_part0]
if {$first_partition eq "NULL"} {
    utl::error FLW 476 "no partition u_part0 for the leaf stage"
}
set left  [expr {[$core xMin] + ($site_width - [$core xMin] % $site_width) % $site_width}]
set right [expr {[[$first_partition getBBox] xMin] - round(2.0 * $dbu)}]
set strip_y [expr {[$core yMin] + int((($low + $high) / 2 - [$core yMin]) / $row_height) * $row_height}]
set strip_row ""
foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] == $strip_y && [$box xMin] <= $left && [$box xMax] > $left} {
        set strip_row $candidate
        set right [expr {min($right, [$box xMax])}]
        break
    }
}
if {$strip_row ne ""} {
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box yMin] != $strip_y || [$box xMin] >= $right || [$box xMax] <= $left} {
            continue
        }
        if {![regexp {WELLTAP|ENDCAP} [[$inst getMaster] getType]] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
            continue
        }
        if {[$box xMin] <= $left} {
            set left [$box xMax]
        } else {
            set right [expr {min($right, [$box xMin])}]
        }
    }
}
if {$left + 4 * $column_width > $right} {
    utl::error FLW 477 [format "leaf stage needs %.2f um of the west strip, %.2f um free" \
        [expr {4 * $column_width / double($dbu)}] [expr {($right - $left) / double($dbu)}]]
}

set stage_rows [expr {$levels * $rows_per_level}]
set centre_row [expr {int((($low + $high) / 2 - [$core yMin]) / $row_height)}]
set first_row  [expr {$centre_row - $stage_rows / 2}]

proc place_held {inst x row} {
    set block [ord::get_db_block]
    set first [lindex [$block getRows] 0]
    set orient [$first getOrient]
    if {$row % 2} {
        set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
    }
    $inst setOrient $orient
    $inst setLocation $x [expr {[[$block getCoreArea] yMin] + $row * [[$first getSite] getHeight]}]
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------

# The flow sources this file inside a procedure, so the tables that the
# procedures below read are kept in a namespace
namespace eval leaf_stage {
    variable level_of {}
    variable gate_names {}
    variable reached
    array set reached {}
}

set index 0
foreach inst $registers {
    set level [expr {$index / 4}]
    if {$inst ne ""} {
        place_held $inst [expr {$left + ($index % 4) * $column_width}] \
            [expr {$first_row + $rows_per_level * $level}]
        dict set leaf_stage::level_of [$inst getName] $level
    }
    incr index
}

# ---------------------------------------------------------------------
# Gates beside the registers they feed
# ---------------------------------------------------------------------

# A gate's level is the mean of the levels of the registers that its
# output reaches through other gates of the port, or, for the output
# inverters, of those that feed it.
foreach inst $gates {
    dict set leaf_stage::gate_names [$inst getName] 1
}

proc reached_levels {inst direction depth} {
    upvar #0 leaf_stage::level_of level_of leaf_stage::gate_names gate_names leaf_stage::reached reached
    set key "$direction [$inst getName]"
    if {[info exists reached($key)]} {
        return $reached($key)
    }
    set levels {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {($direction eq "forward") != [$iterm isOutputSignal]} {
            continue
        }
        foreach other [$net getITerms] {
            if {($direction eq "forward") != [$other isInputSignal]} {
                continue
            }
            set name [[$other getInst] getName]
            if {[dict exists $level_of $name]} {
                lappend levels [dict get $level_of $name]
            } elseif {[dict exists $gate_names $name] && $depth < 8} {
                lappend levels {*}[reached_levels [$other getInst] $direction [expr {$depth + 1}]]
            }
        }
    }
    set reached($key) [lsort -unique -integer $levels]
    return $reached($key)
}

set targets {}
foreach inst $gates {
    set levels_reached [reached_levels $inst forward 0]
    if {![llength $levels_reached]} {
        set levels_reached [reached_levels $inst backward 0]
    }
    if {[llength $levels_reached]} {
        set level [expr {double([tcl::mathop::+ {*}$levels_reached]) / [llength $levels_reached]}]
    } else {
        set level [expr {($levels - 1) / 2.0}]
    }
    lappend targets [list [expr {$first_row + $rows_per_level * $level + 1}] $inst]
}

# Each gate takes the free place in the row nearest its target, filling
# each row from the west
set cursor {}
for {set offset 0} {$offset < $stage_rows} {incr offset} {
    if {$offset % $rows_per_level == 0} {
        lappend cursor [expr {$left + 4 * $column_width}]
    } else {
        lappend cursor $left
    }
}
set placed 0
foreach target [lsort -real -index 0 $targets] {
    lassign $target target_row inst
    set width [[$inst getMaster] getWidth]
    set best ""
    for {set offset 0} {$offset < $stage_rows} {incr offset} {
        if {[lindex $cursor $offset] + $width > $right} {
            continue
        }
        set gap [expr {abs($first_row + $offset - $target_row)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $offset
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        utl::error FLW 480 "leaf stage has no room left for [$inst getName]"
    }
    place_held $inst [lindex $cursor $best] [expr {$first_row + $best}]
    lset cursor $best [expr {[lindex $cursor $best] + $width}]
    incr placed
}

utl::info FLW 479 [format "leaf stage: %d registers and %d gates in %d rows from (%.2f, %.2f) um" \
    [llength [dict keys $leaf_stage::level_of]] $placed $stage_rows [expr {$left / double($dbu)}] \
    [expr {([$core yMin] + $first_row * $row_height) / double($dbu)}]]
