# =====================================================================
# pin_stage.tcl
# Ray port's pin stage held beside its pins
# =====================================================================

# Global placement sees a chain of single-load registers from the ray
# pins to the partitions as equally short anywhere along its line, and
# left the port registers 600 ps of wire from the pins. The pin stage is
# therefore set in a block of rows just above the ray pins, each register
# under its own pin, and held FIRM through global placement so that the
# port logic gathers round it. flow/top/pin_stage_release.tcl frees it
# for legalization afterwards.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Register to pin
proc pin_centre_x {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {$bterm eq "NULL"} {
        utl::error FLW 441 "no port $port_name for the pin stage"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set stage_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_ray_intake/stage_data_q\\?\[(\d+)\\?\]} $name -> bit]} {
        set port "ray_in_data\[$bit\]"
    } elseif {[regexp {^u_ray_intake/stage_type_q\\?\[(\d+)\\?\]} $name -> bit]} {
        set port "ray_in_data\[[expr {252 + $bit}]\]"
    } elseif {[regexp {^u_ray_intake/stage_accept_q} $name]} {
        set port ray_in_valid
    } elseif {[regexp {^u_ray_intake/ready_q} $name]} {
        set port ray_in_ready
    } elseif {[regexp {^u_ray_intake/u_stage_gate/} $name]} {
        set port ray_in_valid
    } else {
        continue
    }
    lappend stage_cells [list [pin_centre_x $port] $inst]
}
if {[llength $stage_cells] < 258} {
    utl::error FLW 442 "pin stage has [llength $stage_cells] cells, expected 258 or more"
}
set stage_cells [lsort -integer -index 0 $stage_cells]

# Block of rows above the pins
set row         [lindex [$block getRows] 0]
set site        [$row getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set core_bottom [[$block getCoreArea] yMin]
set even_orient [$row getOrient]
set odd_orient  [expr {$even_orient eq "R0" ? "MX" : "R0"}]

set column_width 0
foreach entry $stage_cells {
    set width [[[lindex $entry 1] getMaster] getWidth]
    if {$width > $column_width} {
        set column_width $width
    }
}
set column_width [expr {$column_width + 2 * $site_width}]

# Eight rows a column keep each register within a few microns of its
# pin, and four free rows under the block take the port buffers
set rows_per_column 8
set first_row       4
set span_left  [lindex [lindex $stage_cells 0] 0]
set span_right [lindex [lindex $stage_cells end] 0]
set columns    [expr {int(ceil([llength $stage_cells] / double($rows_per_column)))}]
set block_left [expr {($span_left + $span_right) / 2 - $columns * $column_width / 2}]
set block_left [expr {$block_left - $block_left % $site_width}]

set index 0
foreach entry $stage_cells {
    set inst   [lindex $entry 1]
    set column [expr {$index / $rows_per_column}]
    set level  [expr {$first_row + $index % $rows_per_column}]
    set x [expr {$block_left + $column * $column_width}]
    set y [expr {$core_bottom + $level * $row_height}]
    $inst setOrient [expr {$level % 2 == 0 ? $even_orient : $odd_orient}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
}
utl::info FLW 443 [format "pin stage: %d cells in %d columns from x %.2f um, rows %d to %d" \
    $index $columns [expr {$block_left / double($dbu)}] $first_row [expr {$first_row + $rows_per_column - 1}]]
