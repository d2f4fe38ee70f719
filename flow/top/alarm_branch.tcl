# =====================================================================
# alarm_branch.tcl
# Alarm branch registers set beside their partitions' alarm pins
# =====================================================================

# The sensor interface keeps one alarm branch register for each
# partition. Global placement left them beside the sensor at the notch's
# inside corner, so that the wire to u_part0's alarm pin, 420 um away,
# came after the register and missed the partition's input budget by
# 49.2 ps (top placement 26). Each register is therefore set just
# outside its partition, beside the alarm pin, before repair buffers the
# nets; the wire from the capture register then lies before it, where
# the cycle has room. Legalization moves it onto a free site nearby.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set gap   [expr {round(1.0 * $dbu)}]

proc net_driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1} {
        utl::error FLW 482 "[$net getName] has [llength $drivers] drivers, expected one"
    }
    return [lindex $drivers 0]
}

set parts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rte_part"} {
        lappend parts [$inst getName]
    }
}

set moved 0
foreach part [lsort -dictionary $parts] {
    set part_inst [$block findInst $part]
    set iterm [$part_inst findITerm alarm]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 481 "$part has no connected alarm pin"
    }

    # The pin's driver must be a branch register of the sensor interface,
    # or the inverter on such a register's inverted output (the library's
    # scan flops have no true output)
    set cells [list [net_driver [$iterm getNet]]]
    set driver [lindex $cells 0]
    if {![[$driver getMaster] isSequential] && [regexp {^(CK)?INV} [[$driver getMaster] getName]]} {
        set input {}
        foreach other [$driver getITerms] {
            if {[$other isInputSignal]} {
                lappend input $other
            }
        }
        set register [net_driver [[lindex $input 0] getNet]]
        set cells [list $register $driver]
    }
    set register [lindex $cells 0]
    set name [$register getName]
    if {![string match u_sensor_if/* $name] || ![[$register getMaster] isSequential]} {
        utl::error FLW 483 "$part/alarm is driven by [$driver getName], not by a branch register of u_sensor_if"
    }

    # Outside the partition's edge nearest the pin, the inverter beside
    # the register
    set pin  [$iterm getBBox]
    set box  [$part_inst getBBox]
    set x    [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y    [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width 0
    set height 0
    foreach cell $cells {
        set width  [expr {$width + [[$cell getMaster] getWidth]}]
        set height [expr {max($height, [[$cell getMaster] getHeight])}]
    }
    set edges [list \
        [list [expr {$x - [$box xMin]}] west] \
        [list [expr {[$box xMax] - $x}] east] \
        [list [expr {$y - [$box yMin]}] south] \
        [list [expr {[$box yMax] - $y}] north]]
    set edge [lindex [lsort -integer -index 0 $edges] 0 1]
    switch $edge {
        west  { set x [expr {[$box xMin] - $gap - $width}] }
        east  { set x [expr {[$box xMax] + $gap}] }
        south { set y [expr {[$box yMin] - $gap - $height}] }
        north { set y [expr {[$box yMax] + $gap}] }
    }
    foreach cell $cells {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set x [expr {$x + [[$cell getMaster] getWidth]}]
    }
    incr moved
}
if {$moved != 8} {
    utl::error FLW 484 "$moved alarm branch registers set, expected 8"
}
utl::info FLW 485 "$moved alarm branch registers set beside their partitions' alarm pins"
