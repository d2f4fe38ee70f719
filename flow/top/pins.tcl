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
# Vertical faces take M4 pins, horizontal faces M5 pins. On the notch
# faces the pins stand back by the pin-access distance, so that no
# access wire or via reaches into the notch: pins flush with it drew
# 4,804 router violations outside the L on top route 10.
set ::access_distance 0.5

proc place_row {names face position first} {
    set pitch 0.192
    set track [expr {ceil(($first - 0.012) / 0.048)}]
    foreach name $names {
        set along [expr {0.012 + 0.048 * $track}]
        if {$face eq "notch_west"} {
            place_pin -pin_name $name -layer M4 \
                -location [list [expr {$position - $::access_distance - 0.12}] $along] \
                -pin_size {0.24 0.024}
        } elseif {$face eq "west"} {
            place_pin -pin_name $name -layer M4 -location [list [expr {$position + 0.12}] $along] \
                -pin_size {0.24 0.024}
        } elseif {$face eq "south"} {
            place_pin -pin_name $name -layer M5 -location [list $along [expr {$position + 0.12}]] \
                -pin_size {0.024 0.24}
        } else {
            place_pin -pin_name $name -layer M5 \
                -location [list $along [expr {$position - $::access_distance - 0.12}]] \
                -pin_size {0.024 0.24}
        }
        set track [expr {$track + 4}]
    }
}

# ---------------------------------------------------------------------
# Node ports on the notch faces
# ---------------------------------------------------------------------

# The die is the L itself, so the notch faces are die edges. Pins start
# 2 um beyond the sensor's 10 um clock-buffer keep-out and keep to the
# part of each face nearest it, from where both node register copies are
# in reach (specification, node bus). Nearest the corner on each face
# come the bits of the partitions' north node pins, which end at the
# south edge of the first row, the farthest from copy 0; then the south
# pins' bits, then the bits that only node_fetch reads, and the request
# last.
set face_start [expr {$sensor_keepout + 2.0}]

set response [port_names {node_rsp_data[*]}]
set west_face [concat \
    [port_names {node_rsp_valid node_rsp_ready}] \
    [lrange $response 224 335] \
    [lrange $response 0 111] \
    [lrange $response 448 479]]
set south_face [concat \
    [lrange $response 336 447] \
    [lrange $response 112 223] \
    [lrange $response 480 511] \
    [port_names {node_req_valid node_req_ready}] \
    [port_names {node_req_addr[*]}]]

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
