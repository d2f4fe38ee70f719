# =====================================================================
# check_floorplan_top.tcl
# Placed rte_top against its floorplan targets
# =====================================================================

# TOP_DB=DB.odb [TOP_CONFIG=config.mk] openroad -exit -no_init scripts/check_floorplan_top.tcl

set config flow/top/config.mk
if {[info exists ::env(TOP_CONFIG)]} {
    set config $::env(TOP_CONFIG)
}
read_db $::env(TOP_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc gap {a b} {
    lassign $a alx aly aux auy
    lassign $b blx bly bux buy
    set dx [expr {max(0.0, max($blx - $aux, $alx - $bux))}]
    set dy [expr {max(0.0, max($bly - $auy, $aly - $buy))}]
    return [expr {hypot($dx, $dy)}]
}

proc result {name pass text} {
    upvar #0 failures failures
    if {$pass} {
        puts "PASS  $name: $text"
    } else {
        puts "FAIL  $name: $text"
        incr failures
    }
}

# ---------------------------------------------------------------------
# Outline and notch
# ---------------------------------------------------------------------

set points {}
set vertices [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$vertices size]} {incr index} {
    set point [$vertices get $index]
    lappend points [list [microns [$point x]] [microns [$point y]]]
}
# The polygon may repeat its first vertex at the end
if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
}
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set corner_x 0.0
set corner_y 0.0
foreach point $points {
    lassign $point x y
    if {$x > 0 && $x < $die_width && $y > 0 && $y < $die_height} {
        set corner_x $x
        set corner_y $y
    }
}
set notch_x [expr {1.0 - $corner_x / $die_width}]
set notch_y [expr {1.0 - $corner_y / $die_height}]
result outline [expr {[llength $points] == 6 && abs($notch_x - 0.4) < 0.01 && abs($notch_y - 0.4) < 0.01}] \
    [format "%d vertices, die %.3f x %.3f um, notch %.1f%% x %.1f%% at the north-east, inside corner (%.3f, %.3f)" \
        [llength $points] $die_width $die_height [expr {100 * $notch_x}] [expr {100 * $notch_y}] $corner_x $corner_y]

# ---------------------------------------------------------------------
# Partition array
# ---------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rte_part"} {
        lappend partitions $inst
    }
}
result partitions [expr {[llength $partitions] == 8}] "[llength $partitions] rte_part instances"

set boxes {}
foreach inst $partitions {
    dict set boxes [$inst getName] [box_of $inst]
}
set size [expr {[lindex [dict get $boxes [$inst getName]] 2] - [lindex [dict get $boxes [$inst getName]] 0]}]

# Rows and columns by position
set row_ys [lsort -real -unique [lmap inst $partitions {lindex [box_of $inst] 1}]]
set column_xs [lsort -real -unique [lmap inst $partitions {lindex [box_of $inst] 0}]]
result array [expr {[llength $row_ys] == 3 && [llength $column_xs] == 3}] \
    "rows at y [join $row_ys {, }], columns at x [join $column_xs {, }]"

set north_east_free 1
foreach inst $partitions {
    lassign [box_of $inst] lx ly ux uy
    if {$ux > $corner_x && $uy > $corner_y} {
        set north_east_free 0
    }
}
result notch_cell $north_east_free "no partition in the north-east cell"

# Channels of 12 um at most, and no narrower than one M5 track less
set channels {}
foreach a $partitions {
    foreach b $partitions {
        lassign [box_of $a] alx aly aux auy
        lassign [box_of $b] blx bly bux buy
        if {abs($aly - $bly) < 1.0 && $blx > $aux} {
            lappend channels [expr {$blx - $aux}]
        }
        if {abs($alx - $blx) < 1.0 && $bly > $auy} {
            lappend channels [expr {$bly - $auy}]
        }
    }
}
set neighbours [lmap width $channels {expr {$width < $size ? $width : [continue]}}]
set channel_ok [expr {[llength $neighbours] == 10}]
foreach width $neighbours {
    if {$width > 12.0 + 1e-6 || $width < 12.0 - 0.048 - 1e-6} {
        set channel_ok 0
    }
}
result channels $channel_ok "[llength $neighbours] channels, widths [lsort -real -unique [lmap width $neighbours {format %.3f $width}]] um"

set west_strip [lindex $column_xs 0]
set south_strip [lindex $row_ys 0]
result strips [expr {abs($west_strip - 12.0) < 0.1 && abs($south_strip - 20.0) < 0.1}] \
    [format "west strip %.3f um, south strip %.3f um" $west_strip $south_strip]

set orient_ok 1
set orients {}
foreach inst $partitions {
    set row [lsearch -real $row_ys [lindex [box_of $inst] 1]]
    set expected [expr {$row == 1 ? "R0" : "MX"}]
    lappend orients "[$inst getName] row [expr {$row + 1}] [$inst getOrient]"
    if {[$inst getOrient] ne $expected} {
        set orient_ok 0
    }
}
result orientation $orient_ok "rows 1 and 3 MX, row 2 R0: [join $orients {, }]"

# Two channels, one channel width of open routing, the halo and the sensor
set formula_x [expr {$west_strip + 2 * $size + 2 * 12 + 12 + 4 + 18}]
set formula_y [expr {$south_strip + 2 * $size + 2 * 12 + 12 + 4 + 12}]
result die_size [expr {$corner_x >= $formula_x - 1e-6 && $corner_y >= $formula_y - 1e-6}] \
    [format "0.6 W = %.3f >= %.3f, 0.6 H = %.3f >= %.3f" $corner_x $formula_x $corner_y $formula_y]

# ---------------------------------------------------------------------
# Sensor
# ---------------------------------------------------------------------

set sensor [$block findInst u_sensor]
if {$sensor eq "NULL"} {
    result sensor 0 "u_sensor is missing"
    exit 1
}
set sensor_box [box_of $sensor]
lassign $sensor_box sensor_lx sensor_ly sensor_ux sensor_uy
result sensor_corner [expr {abs($sensor_ux - $corner_x) < 0.1 && abs($sensor_uy - $corner_y) < 0.1 \
        && $sensor_ux <= $corner_x + 1e-6 && $sensor_uy <= $corner_y + 1e-6 \
        && [$sensor getPlacementStatus] in {FIRM LOCKED COVER}}] \
    [format "u_sensor (%.3f, %.3f)-(%.3f, %.3f), %s" $sensor_lx $sensor_ly $sensor_ux $sensor_uy [$sensor getPlacementStatus]]

# One channel width of open routing between the halo and the mouths of
# the channels V2 and H2, the partitions' edges nearest the corner
set mouth_x [lindex [lsort -real [lmap inst $partitions {
    expr {[lindex [box_of $inst] 2] < $sensor_lx ? [lindex [box_of $inst] 2] : [continue]}
}]] end]
set mouth_y [lindex [lsort -real [lmap inst $partitions {
    expr {[lindex [box_of $inst] 3] < $sensor_ly ? [lindex [box_of $inst] 3] : [continue]}
}]] end]
set open_x [expr {$sensor_lx - 4.0 - ($mouth_x + 12.0)}]
set open_y [expr {$sensor_ly - 4.0 - ($mouth_y + 12.0)}]
result corner_open [expr {$open_x >= 12.0 - 0.1 && $open_y >= 12.0 - 0.1}] \
    [format "%.2f um from channel V2 and %.2f um from channel H2 to the sensor's halo" $open_x $open_y]

set nearest 1e9
foreach inst $partitions {
    set nearest [expr {min($nearest, [gap [box_of $inst] $sensor_box])}]
}
result sensor_partitions [expr {$nearest >= 10.0}] [format "nearest partition %.3f um from the sensor" $nearest]

# Clock nets: every net that reaches a register's or macro's clock pin
set clock_nets {}
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            dict set clock_nets [$net getName] 1
            break
        }
    }
}

set halo_cells {}
set clock_cells {}
set clock_cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set distance [gap [box_of $inst] $sensor_box]
    if {$distance < 4.0} {
        lappend halo_cells [$inst getName]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $clock_nets [[$iterm getNet] getName]]} {
            incr clock_cell_count
            if {$distance < 10.0} {
                lappend clock_cells [$inst getName]
            }
        }
    }
}
result sensor_halo [expr {[llength $halo_cells] == 0}] \
    "[llength $halo_cells] cells within 4 um of the sensor [lrange $halo_cells 0 4]"
result sensor_clock [expr {[llength $clock_cells] == 0}] \
    "[llength $clock_cells] of $clock_cell_count clock-net drivers within 10 um of the sensor [lrange $clock_cells 0 4]"

set keepout_found 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} {
        continue
    }
    if {[microns [$box xMin]] <= $sensor_lx - 4.0 + 1e-3 && [microns [$box yMin]] <= $sensor_ly - 4.0 + 1e-3 \
            && [microns [$box xMax]] >= $sensor_ux + 4.0 - 1e-3 && [microns [$box yMax]] >= $sensor_uy + 4.0 - 1e-3} {
        set keepout_found 1
    }
}
result sensor_keepout $keepout_found "hard placement blockage over the sensor and its 4 um halo"

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[microns [$box xMin]] <= $sensor_lx - 4.0 + 1e-3 && [microns [$box yMin]] <= $sensor_ly - 4.0 + 1e-3 \
            && [microns [$box xMax]] >= $sensor_ux + 4.0 - 1e-3 && [microns [$box yMax]] >= $sensor_uy + 4.0 - 1e-3} {
        dict set blocked [[$box getTechLayer] getName] 1
    }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5} {
    if {![dict exists $blocked $layer]} {
        lappend missing $layer
    }
}
result sensor_routing [expr {[llength $missing] == 0 && ![dict exists $blocked M6]}] \
    "routing blockage over the sensor and its halo on [lsort [dict keys $blocked]], missing [join $missing { }]"

# ---------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------

proc pin_side {bterm} {
    upvar #0 corner_x corner_x corner_y corner_y die_width die_width die_height die_height
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[microns [$box yMin]] <= 1e-3} {
        return south
    }
    if {[microns [$box xMin]] <= 1e-3} {
        return west
    }
    set back_x [expr {$corner_x - [microns [$box xMax]]}]
    set back_y [expr {$corner_y - [microns [$box yMax]]}]
    if {$back_x > -1e-3 && $back_x < 1.0 && $y > $corner_y} {
        return [expr {$back_x >= 0.5 - 1e-3 ? "notch_west" : "notch_west_flush"}]
    }
    if {$back_y > -1e-3 && $back_y < 1.0 && $x > $corner_x} {
        return [expr {$back_y >= 0.5 - 1e-3 ? "notch_south" : "notch_south_flush"}]
    }
    return other
}

# Node pins stand 0.5 to 1 um back from the notch faces, the pin-access
# distance, and start beyond the sensor's 10 um keep-out

set sides {ray_in_* south leaf_out_* west node_req_* notch node_rsp_* notch}
foreach {pattern side} $sides {
    set wrong {}
    set count 0
    set far 0.0
    set near 1e9
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr count
        set found [pin_side $bterm]
        if {$side eq "notch"} {
            set box [$bterm getBBox]
            set along [expr {max([microns [$box yMin]] - $corner_y, [microns [$box xMin]] - $corner_x)}]
            set far [expr {max($far, $along)}]
            set near [expr {min($near, $along)}]
            if {$found ni {notch_west notch_south}} {
                lappend wrong "[$bterm getName] ($found)"
            }
        } elseif {$found ne $side} {
            lappend wrong "[$bterm getName] ($found)"
        }
    }
    set text "$count pins of $pattern on the $side side"
    if {$side eq "notch"} {
        append text [format ", %.1f to %.1f um along the faces from the inside corner" $near $far]
    }
    if {[llength $wrong]} {
        append text ", [llength $wrong] elsewhere: [lrange $wrong 0 3]"
    }
    result pins/$pattern [expr {$count > 0 && [llength $wrong] == 0 && ($side ne "notch" || ($far <= 80.0 && $near >= 10.0))}] $text
}

# ---------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------

# The routing settings live in route.mk beside the configuration
set route_config [file join [file dirname $config] route.mk]
set flow_layer ""
foreach setting_file [list $config $route_config] {
    if {![file exists $setting_file]} {
        continue
    }
    set file [open $setting_file]
    foreach line [split [read $file] "\n"] {
        regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> flow_layer
    }
    close $file
}

set high {}
set top_level [[[[ord::get_db] getTech] findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    foreach shape [[$net getWire] getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            lappend high [$net getName]
            break
        }
    }
}
result routing_layer [expr {$flow_layer eq "M7" && [llength $high] == 0}] \
    "MAX_ROUTING_LAYER $flow_layer in $route_config, [llength $high] signal pins or wires above M7 [lrange $high 0 3]"

# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------

# Scan inputs that a net reaches, through the buffers that repair adds
proc scan_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D") \
                || ($master eq "rte_part" && [string match scan_in* $pin])} {
            lappend sinks $iterm
        } elseif {[regexp {^(BUF|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[scan_sinks [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend sinks $bterm
        }
    }
    return $sinks
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set chain_faults {}
set chained 0
set lengths {}
set partition_names [lsort -dictionary [lmap inst $partitions {$inst getName}]]
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] missing"
        continue
    }
    set net [$bterm getNet]
    set flops 0
    set lockups 0
    set visits {}
    set previous port
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            lappend chain_faults "chain $chain forks or stops at [$net getName] ([llength $sinks] scan inputs)"
            break
        }
        set sink [lindex $sinks 0]
        if {[string match *dbBTerm* $sink]} {
            if {[$sink getName] ne "scan_out\[$chain\]" || $previous ne "partition"} {
                lappend chain_faults "chain $chain ends at [$sink getName] after a $previous"
            }
            set ended 1
            break
        }
        set inst [$sink getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr flops
            set previous flop
            set net [[$inst findITerm QN] getNet]
        } elseif {[string match DLL* $master]} {
            incr lockups
            set previous lockup
            set net [[$inst findITerm Q] getNet]
        } else {
            set pin [[$sink getMTerm] getName]
            if {$previous ne "lockup"} {
                lappend chain_faults "chain $chain enters [$inst getName]/$pin without a lockup"
            }
            lappend visits "[$inst getName]/$pin"
            set previous partition
            regexp {\[([0-9]+)\]} $pin -> link
            set net [[$inst findITerm "scan_out\[$link\]"] getNet]
        }
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain stops at an unconnected output of [$inst getName]"
            break
        }
    }
    set expected {}
    for {set link 0} {$link < 4} {incr link} {
        lappend expected "[lindex $partition_names $chain]/scan_in\[$link\]"
    }
    if {$ended && $visits ne $expected} {
        lappend chain_faults "chain $chain visits [join $visits { }]"
    }
    if {$ended && $lockups != 4} {
        lappend chain_faults "chain $chain has $lockups lockups"
    }
    incr chained $flops
    lappend lengths $flops
}
if {$chained != $scan_flops} {
    lappend chain_faults "$chained of $scan_flops scan flops on the chains"
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
result scan_chains [expr {[llength $chain_faults] == 0 && [llength $lengths] == 8 && $spread <= 1}] \
    "8 chains of [join $lengths {, }] top flops, each through its partition's 4 chains with 4 lockups; [lrange $chain_faults 0 3]"

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN PASS"
