# =====================================================================
# node_copies.tcl
# Node register copies held in the vertical channels
# =====================================================================

# Each copy of the node response register stands in the vertical
# channel beside its partitions, at the height from which the far node
# pins of its columns are nearest (specification, node bus). Its flops
# are set in a block of rows there, each with the inverter after its QN
# output on the free row above it, and both are held FIRM through
# global placement; flow/top/pin_stage_release.tcl frees them for
# legalization.
#
# The inverters drive the bus and must stand with their flops. Left to
# global placement, they were kept out of the channel by its soft
# blockage (flow/top/channel_blockages.tcl) and settled in the north
# strip: copy 1's node_data[296] ran from its flop at y = 300 um up to
# its inverter at y = 582 um and back down to u_part2, 1,100 ps in all
# (top placement 22).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set part_size [expr {[[[ord::get_db] findMaster rte_part] getWidth] / double($dbu)}]
source $::env(TOP_FLOW)/outline.tcl

# ---------------------------------------------------------------------
# Channels by query
# ---------------------------------------------------------------------

# Channel V1 runs between the first and second columns, V2 between the
# second and third, each the gap between the partitions' edges
set column_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rte_part"} {
        set box [$inst getBBox]
        dict set column_edges [$box xMin] [$box xMax]
    }
}
set column_starts [lsort -integer [dict keys $column_edges]]
if {[llength $column_starts] != 3} {
    utl::error FLW 461 "expected three partition columns, found [llength $column_starts]"
}
set row_two_middle [expr {$south_strip + $part_pitch + $part_size / 2}]

# Copy, channel's west edge, channel's east edge, block centre height
set copies [list \
    0 [dict get $column_edges [lindex $column_starts 0]] [lindex $column_starts 1] \
        [expr {$row_two_middle + 10.0}] \
    1 [dict get $column_edges [lindex $column_starts 1]] [lindex $column_starts 2] \
        $row_two_middle]

# ---------------------------------------------------------------------
# Blocks of rows
# ---------------------------------------------------------------------

set row         [lindex [$block getRows] 0]
set site_width  [[$row getSite] getWidth]
set row_height  [[$row getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
set even_orient [$row getOrient]
set odd_orient  [expr {$even_orient eq "R0" ? "MX" : "R0"}]

# Rows start 2 um inside each partition edge (the macro rows' halo).
# Four columns of flops on every other row make a block about 61 um tall,
# so that the 898 wires of a copy's feeder and bus leave it over about
# 800 M6 tracks on each side, and the fan-out buffers that repair adds
# find room beside the flops.
foreach {copy west east centre} $copies {
    set named {}
    foreach inst [$block getInsts] {
        if {[regexp "(^|/)u_node_copy$copy/" [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
            lappend named [list [$inst getName] $inst]
        }
    }
    if {[llength $named] != 449} {
        utl::error FLW 462 "node copy $copy has [llength $named] flops, expected 449"
    }
    set flops [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]

    set column_width 0
    foreach inst $flops {
        set column_width [expr {max($column_width, [[$inst getMaster] getWidth])}]
    }
    set column_width [expr {$column_width + $site_width}]
    set left  [expr {$west + round(2.0 * $dbu)}]
    set left  [expr {$left + ($site_width - $left % $site_width) % $site_width}]

    # Past the tap cell at the west end of the channel's rows
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] == $left && [string match TAPCELL* [[$inst getMaster] getName]]} {
            set left [$box xMax]
            break
        }
    }
    set columns [expr {min(4, int((($east - round(2.0 * $dbu)) - $left) / $column_width))}]
    set levels [expr {int(ceil([llength $flops] / double($columns)))}]
    set first_row [expr {int((round($centre * $dbu) - $core_bottom) / $row_height) - $levels}]

    set index 0
    set inverters 0
    foreach inst $flops {
        set column [expr {$index % $columns}]
        set level  [expr {$first_row + 2 * ($index / $columns)}]
        set x [expr {$left + $column * $column_width}]
        $inst setOrient [expr {$level % 2 == 0 ? $even_orient : $odd_orient}]
        $inst setLocation $x [expr {$core_bottom + $level * $row_height}]
        $inst setPlacementStatus FIRM

        # Bus inverter on the row above
        foreach load [[[$inst findITerm QN] getNet] getITerms] {
            set inverter [$load getInst]
            if {[$load isInputSignal] && [string match INV* [[$inverter getMaster] getName]]
                    && [regexp "(^|/)u_node_copy$copy/" [$inverter getName]]} {
                $inverter setOrient [expr {($level + 1) % 2 == 0 ? $even_orient : $odd_orient}]
                $inverter setLocation $x [expr {$core_bottom + ($level + 1) * $row_height}]
                $inverter setPlacementStatus FIRM
                incr inverters
                break
            }
        }
        incr index
    }
    if {$inverters == 0} {
        utl::error FLW 464 "node copy $copy has no inverter after its flops"
    }
    utl::info FLW 463 [format "node copy %d: %d flops and %d inverters in %d columns from (%.2f, %.2f) um, %d rows" \
        $copy $index $inverters $columns [expr {$left / double($dbu)}] \
        [expr {($core_bottom + $first_row * $row_height) / double($dbu)}] [expr {2 * $levels}]]
}
