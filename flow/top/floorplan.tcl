# =====================================================================
# floorplan.tcl
# Partition array, sensor and its keep-outs
# =====================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ---------------------------------------------------------------------
# Partitions by query
# ---------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rte_part"} {
        lappend partitions [$inst getName]
    }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 8} {
    utl::error FLW 101 "expected 8 rte_part instances, found [llength $partitions]"
}

set part_master [[ord::get_db] findMaster rte_part]
set part_size [microns [$part_master getWidth]]
if {[$part_master getHeight] != [$part_master getWidth]} {
    utl::error FLW 102 "rte_part is not square"
}
source $::env(TOP_FLOW)/outline.tcl

# ---------------------------------------------------------------------
# Snapped placement
# ---------------------------------------------------------------------

# place_macro moves a macro onto the tracks of its pins, by up to half a
# track. The request is lowered until the macro lands at or below the
# target, so that no channel grows beyond 12 um and the sensor stays
# inside the corner.
proc place_at_or_below {name x y orient} {
    set inst [[ord::get_db_block] findInst $name]
    set request_x $x
    set request_y $y
    for {set step 0} {$step < 40} {incr step} {
        $inst setPlacementStatus NONE
        place_macro -macro_name $name -location [list $request_x $request_y] -orientation $orient
        set box [$inst getBBox]
        set over_x [expr {[microns [$box xMin]] - $x > 1e-4}]
        set over_y [expr {[microns [$box yMin]] - $y > 1e-4}]
        if {!$over_x && !$over_y} {
            return
        }
        if {$over_x} {
            set request_x [expr {$request_x - 0.004}]
        }
        if {$over_y} {
            set request_y [expr {$request_y - 0.004}]
        }
    }
    utl::error FLW 103 "$name does not snap at or below ($x, $y)"
}

# ---------------------------------------------------------------------
# Partition array
# ---------------------------------------------------------------------

# Three rows of three without the north-east cell, numbered from the
# south-west corner row by row. Rows 1 and 3 are mirrored about the x
# axis, so that the node pins of every row face the strip or channel
# that carries their half of the node bus.
set slot 0
for {set row 0} {$row < 3} {incr row} {
    for {set column 0} {$column < 3} {incr column} {
        if {$row == 2 && $column == 2} {
            continue
        }
        set name [lindex $partitions $slot]
        set x $west_strip
        set y $south_strip
        if {$column > 0} {
            set west [[$block findInst [lindex $partitions [expr {$slot - 1}]]] getBBox]
            set x [expr {[microns [$west xMax]] + $channel}]
        }
        if {$row > 0} {
            set south [[$block findInst [lindex $partitions [expr {$slot - 3}]]] getBBox]
            set y [expr {[microns [$south yMax]] + $channel}]
        }
        set orient [expr {$row == 1 ? "R0" : "MX"}]
        place_at_or_below $name $x $y $orient
        incr slot
    }
}

# ---------------------------------------------------------------------
# Sensor at the inside corner
# ---------------------------------------------------------------------

place_at_or_below u_sensor $sensor_x $sensor_y R0
set sensor [[$block findInst u_sensor] getBBox]
set sensor_lx [microns [$sensor xMin]]
set sensor_ly [microns [$sensor yMin]]
set sensor_ux [microns [$sensor xMax]]
set sensor_uy [microns [$sensor yMax]]

# ---------------------------------------------------------------------
# Sensor keep-outs
# ---------------------------------------------------------------------

# No cell may stand within 4 um of the sensor: a hard placement blockage
# over the halo, with the rows under it cut so that no tap or endcap
# lands there. Other cells may stand between 4 and 10 um, and the clock
# tree stage keeps its buffers out of that ring (flow/top/cts_repair.tcl).
set keepout [list \
    [expr {max(0.0, $sensor_lx - $sensor_halo)}] \
    [expr {max(0.0, $sensor_ly - $sensor_halo)}] \
    [expr {$sensor_ux + $sensor_halo}] \
    [expr {$sensor_uy + $sensor_halo}]]
create_blockage -region $keepout

lassign $keepout keep_lx keep_ly keep_ux keep_uy
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMax]] <= $keep_ly || [microns [$box yMin]] >= $keep_uy} {
        continue
    }
    if {[microns [$box xMax]] <= $keep_lx || [microns [$box xMin]] >= $keep_ux} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set origin [$row getOrigin]
    set row_x [lindex $origin 0]
    set row_y [lindex $origin 1]
    set orient [$row getOrient]
    set name [$row getName]
    set sites [$row getSiteCount]
    set west_sites [expr {int(floor(($keep_lx * $dbu - $row_x) / $site_width))}]
    set east_first [expr {int(ceil(($keep_ux * $dbu - $row_x) / $site_width))}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL \
            [expr {min($west_sites, $sites)}] $site_width
    }
    if {$east_first < $sites} {
        odb::dbRow_create $block ${name}_east $site [expr {$row_x + $east_first * $site_width}] \
            $row_y $orient HORIZONTAL [expr {$sites - $east_first}] $site_width
    }
}

# No signal wire below M6 may cross the sensor or its 4 um halo
foreach layer_name {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [expr {round(($sensor_lx - $sensor_halo) * $dbu)}] \
        [expr {round(($sensor_ly - $sensor_halo) * $dbu)}] \
        [expr {round(($sensor_ux + $sensor_halo) * $dbu)}] \
        [expr {round(($sensor_uy + $sensor_halo) * $dbu)}]
}

utl::info FLW 104 "sensor at ($sensor_lx, $sensor_ly), keep-out [join $keepout { }]"
