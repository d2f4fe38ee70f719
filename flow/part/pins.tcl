# =====================================================================
# pins.tcl
# Pin sides and layers by interface
# =====================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return $names
}

# ---------------------------------------------------------------------
# Node bus, half on each horizontal edge
# ---------------------------------------------------------------------

# The top carries one half of the node bus in the channel below the
# partition and the other in the channel above, on M4 and M6, and drops
# onto these M5 pins. They keep to a span of 48 um at the middle of each
# edge, since the top's node register copy stands in a vertical channel
# beside its partitions and reaches the far ones only with the pins held
# near the middle (specification, node bus).
set node_span 48.0
set node_lx [expr {($die_lx + $die_ux - $node_span) / 2}]
set node_ux [expr {($die_lx + $die_ux + $node_span) / 2}]
set node_south [port_names node_valid]
set node_north {}
for {set bit 0} {$bit < 448} {incr bit} {
    if {$bit < 224} {
        lappend node_south "node_data\[$bit\]"
    } else {
        lappend node_north "node_data\[$bit\]"
    }
}
set_io_pin_constraint -pin_names $node_south -region "bottom:${node_lx}-${node_ux}"
set_io_pin_constraint -pin_names $node_north -region "top:${node_lx}-${node_ux}"

# ---------------------------------------------------------------------
# Clock at the middle of the south edge
# ---------------------------------------------------------------------

set clock_x [expr {round(($die_lx + $die_ux) / 2 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_ly] \
    -pin_size {0.024 0.24} -force_to_die_boundary

# ---------------------------------------------------------------------
# East edge, either side of the east ray SRAM
# ---------------------------------------------------------------------

# The east ray SRAM is flush with the edge and blocks M1-M4 over its
# height, so the east pins keep to the spans below and above it.
set sram_ly $die_uy
set sram_uy $die_ly
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] / double($dbu) < ($die_lx + $die_ux) / 2} {
        continue
    }
    set sram_ly [expr {[$box yMin] / double($dbu) - 2.0}]
    set sram_uy [expr {[$box yMax] / double($dbu) + 2.0}]
}

# Ray load in the south-east span
set load_pins [port_names {load_valid load_slot[*] load_data[*] batch_start}]
set_io_pin_constraint -pin_names $load_pins -region "right:${die_ly}-${sram_ly}"

# Link control, leaf link, alarm, reset and scan in the north-east span
set control_pins [port_names {offer_* answer_* decide_* done_* leaf_* alarm rst_n scan_*}]
set_io_pin_constraint -pin_names $control_pins -region "right:${sram_uy}-${die_uy}"

set ::env(PLACE_PINS_ARGS) "-exclude right:${sram_ly}-${sram_uy} -exclude left:*"
