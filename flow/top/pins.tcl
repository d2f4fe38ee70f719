# =====================================================================
# pins.tcl
# Port sides and layers by interface
# =====================================================================

set block [ord::get_db_block]
set part_size [expr {[[[ord::get_db] findMaster rte_part] getWidth] / double([$block getDbUnitsPerMicron])}]
source $::env(TOP_FLOW)/outline.tcl

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# ---------------------------------------------------------------------
# Pins in a row along one edge
# ---------------------------------------------------------------------

# place_pins stops on region constraints of a polygonal die, so every
# interface is placed here, one pin every fourth track of its layer.
# The position is the face's coordinate, and the pins lie inside it.
# Vertical faces take M4 pins, horizontal faces M5 pins.
proc place_row {names face position first} {
    set pitch 0.192
    set track [expr {ceil(($first - 0.012) / 0.048)}]
    foreach name $names {
        set along [expr {0.012 + 0.048 * $track}]
        if {$face eq "notch_west"} {
            place_pin -pin_name $name -layer M4 -location [list [expr {$position - 0.12}] $along] \
                -pin_size {0.24 0.024}
        } elseif {$face eq "west"} {
            place_pin -pin_name $name -layer M4 -location [list [expr {$position + 0.12}] $along] \
                -pin_size {0.24 0.024}
        } elseif {$face eq "south"} {
            place_pin -pin_name $name -layer M5 -location [list $along [expr {$position + 0.12}]] \
                -pin_size {0.024 0.24}
        } else {
            place_pin -pin_name $name -layer M5 -location [list $along [expr {$position - 0.12}]] \
                -pin_size {0.024 0.24}
        }
        set track [expr {$track + 4}]
    }
}

# ---------------------------------------------------------------------
# Node ports on the notch faces
# ---------------------------------------------------------------------

# The die is the L itself, so the notch faces are die edges. Pins start
# 10 um from the inside corner, clear of the sensor's halo. The
# response's low half (the partitions' south node pins) leaves the west
# face, the high half and the request the south face.
set face_start 10.0

set west_face [concat \
    [port_names {node_rsp_valid node_rsp_ready}] \
    [lrange [port_names {node_rsp_data[*]}] 0 255]]
set south_face [concat \
    [port_names {node_req_valid node_req_ready}] \
    [port_names {node_req_addr[*]}] \
    [lrange [port_names {node_rsp_data[*]}] 256 end]]

place_row $west_face notch_west $corner_x [expr {$corner_y + $face_start}]
place_row $south_face notch_south $corner_y [expr {$corner_x + $face_start}]

# ---------------------------------------------------------------------
# Ray input on the south edge, leaf output on the west edge
# ---------------------------------------------------------------------

# Both rows are centred on the partition array, whose ray and leaf pins
# the top's intake and arbiter serve.
set array_middle_x [expr {$west_strip + 1.5 * $part_size + $channel}]
set array_middle_y [expr {$south_strip + 1.5 * $part_size + $channel}]

set ray_pins [port_names {ray_in_*}]
place_row $ray_pins south 0.0 [expr {$array_middle_x - 0.096 * [llength $ray_pins]}]

set leaf_pins [port_names {leaf_out_*}]
place_row $leaf_pins west 0.0 [expr {$array_middle_y - 0.096 * [llength $leaf_pins]}]

# Clock, reset and scan pins are left to the pin placer, which puts them
# where their wires are shortest.
