# =====================================================================
# clock_trunk.tcl
# Buffered trunk from the clock port to taps and partitions
# =====================================================================

# Sourced by flow/top/cts_repair.tcl once the local trees under the
# taps of flow/top/clock_taps.tcl exist, with block, part_clock_pins and
# part_arrival set there

# ---------------------------------------------------------------------
# Free space
# ---------------------------------------------------------------------

# Clock buffers stand only in rows, which the floorplan cuts around the
# partitions, and never in a hard blockage (the notch and the sensor's
# 10 um clock-buffer keep-out). The trunk follows a 2 um grid of those
# points, so that no wire crosses a partition without a buffer.
set dbu   [$block getDbUnitsPerMicron]
set pitch 2.0

array unset free
foreach row [$block getRows] {
    set box [$row getBBox]
    set y_low  [expr {[$box yMin] / double($dbu)}]
    set y_high [expr {[$box yMax] / double($dbu)}]
    set j [expr {int(ceil($y_low / $pitch))}]
    if {$j * $pitch >= $y_high} {
        continue
    }
    set i_first [expr {int(ceil([$box xMin] / double($dbu) / $pitch))}]
    set i_last  [expr {int(floor([$box xMax] / double($dbu) / $pitch))}]
    for {set i $i_first} {$i <= $i_last} {incr i} {
        set free($i,$j) 1
    }
}
# A hard blockage that reaches the die's edge is the notch, outside
# the L. The others, the sensor's keep-out, take no buffer but may be
# crossed by wire above the sensor's routing blockage: the crossing is
# about 35 um, while the way round it to the band along the notch is
# over 1 mm.
array unset passable
array set passable [array get free]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    set outside [expr {[$box xMin] <= [$die xMin] || [$box yMin] <= [$die yMin] || \
        [$box xMax] >= [$die xMax] || [$box yMax] >= [$die yMax]}]
    set i_first [expr {int(floor([$box xMin] / double($dbu) / $pitch))}]
    set i_last  [expr {int(ceil([$box xMax] / double($dbu) / $pitch))}]
    set j_first [expr {int(floor([$box yMin] / double($dbu) / $pitch))}]
    set j_last  [expr {int(ceil([$box yMax] / double($dbu) / $pitch))}]
    for {set i $i_first} {$i <= $i_last} {incr i} {
        for {set j $j_first} {$j <= $j_last} {incr j} {
            unset -nocomplain free($i,$j)
            if {$outside} {
                unset -nocomplain passable($i,$j)
            } else {
                set passable($i,$j) 1
            }
        }
    }
}

# The sensor's 10 um clock-buffer keep-out is no hard blockage, since
# other cells may stand between 4 and 10 um, so the trunk leaves it here
set sensor_box [[$block findInst u_sensor] getBBox]
set ring_lx [expr {[$sensor_box xMin] / double($dbu) - 10.0}]
set ring_ly [expr {[$sensor_box yMin] / double($dbu) - 10.0}]
set ring_ux [expr {[$sensor_box xMax] / double($dbu) + 10.0}]
set ring_uy [expr {[$sensor_box yMax] / double($dbu) + 10.0}]
for {set i [expr {int(floor($ring_lx / $pitch))}]} {$i <= int(ceil($ring_ux / $pitch))} {incr i} {
    for {set j [expr {int(floor($ring_ly / $pitch))}]} {$j <= int(ceil($ring_uy / $pitch))} {incr j} {
        unset -nocomplain free($i,$j)
    }
}

proc nearest_free {x y} {
    upvar 1 free free pitch pitch
    set i0 [expr {int(round($x / $pitch))}]
    set j0 [expr {int(round($y / $pitch))}]
    for {set radius 0} {$radius < 50} {incr radius} {
        for {set di -$radius} {$di <= $radius} {incr di} {
            for {set dj -$radius} {$dj <= $radius} {incr dj} {
                if {max(abs($di), abs($dj)) == $radius && [info exists free([expr {$i0 + $di}],[expr {$j0 + $dj}])]} {
                    return [expr {$i0 + $di}],[expr {$j0 + $dj}]
                }
            }
        }
    }
    utl::error FLW 420 "no free clock buffer site near ($x, $y)"
}

# ---------------------------------------------------------------------
# Shortest paths
# ---------------------------------------------------------------------

# Breadth first from a point; each point keeps the neighbour that
# reached it first, so that the routes from the start form one tree
proc spread {start distance_name parent_name} {
    upvar 1 passable passable $distance_name distance $parent_name parent
    array unset distance
    array unset parent
    set distance($start) 0
    set front [list $start]
    while {[llength $front] > 0} {
        set next {}
        foreach point $front {
            lassign [split $point ,] i j
            set step [expr {$distance($point) + 1}]
            foreach {di dj} {1 0 -1 0 0 1 0 -1} {
                set key [expr {$i + $di}],[expr {$j + $dj}]
                if {[info exists passable($key)] && ![info exists distance($key)]} {
                    set distance($key) $step
                    set parent($key) $point
                    lappend next $key
                }
            }
        }
        set front $next
    }
}

set root_term  [$block findBTerm clk]
set root_net   [$root_term getNet]
set port_box   [$root_term getBBox]
set port_point [nearest_free [expr {[$port_box xCenter] / double($dbu)}] [expr {[$port_box yCenter] / double($dbu)}]]

# ---------------------------------------------------------------------
# Leaves
# ---------------------------------------------------------------------

# The pins of the partitions join the port's net ahead of the first
# insertion, since insert_buffer stops on parasitics older than the
# netlist (EST-0104)
foreach clock_pin $part_clock_pins {
    $clock_pin connect $root_net
}
estimate_parasitics -placement

proc driver_of {pin_name} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    return [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]]
}

proc insert_clock_buffer {loads point name {net clk}} {
    upvar 1 pitch pitch
    lassign [split $point ,] i j
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -load_pins $loads \
        -location [list [expr {$i * $pitch}] [expr {$j * $pitch}]] \
        -buffer_name $name -net_name ${name}_net
    return [driver_of [lindex $loads 0]]
}

# Each partition's clock pin is fed from the channel in front of it, 4
# um out from the edge, past the rows' halo. Pins that face each other
# across a channel share one leaf buffer there.
set part_leaves {}
foreach clock_pin $part_clock_pins {
    set pin_box  [$clock_pin getBBox]
    set part_box [[$clock_pin getInst] getBBox]
    set x [expr {[$pin_box xCenter] / double($dbu)}]
    set y [expr {[$pin_box yCenter] / double($dbu)}]
    set sides [lsort -real -index 0 [list \
        [list [expr {abs($x - [$part_box xMin] / double($dbu))}] -4 0] \
        [list [expr {abs($x - [$part_box xMax] / double($dbu))}]  4 0] \
        [list [expr {abs($y - [$part_box yMin] / double($dbu))}]  0 -4] \
        [list [expr {abs($y - [$part_box yMax] / double($dbu))}]  0 4]]]
    lassign [lindex $sides 0] - dx dy
    set point [nearest_free [expr {$x + $dx}] [expr {$y + $dy}]]
    set joined 0
    foreach {other pins} $part_leaves {
        lassign [split $point ,] i j
        lassign [split $other ,] k l
        if {abs($i - $k) + abs($j - $l) <= 8} {
            dict lappend part_leaves $other "[[$clock_pin getInst] getName]/clk"
            set joined 1
            break
        }
    }
    if {!$joined} {
        dict lappend part_leaves $point "[[$clock_pin getInst] getName]/clk"
    }
}

# Leaves: {point input_pin kind members}, kind tap or partition
set leaves {}
set index 0
foreach {point pins} $part_leaves {
    set buffer [insert_clock_buffer $pins $point clkpart_$index]
    lappend leaves [list $point $buffer/A partition $pins]
    incr index
}
foreach tap [get_cells -hierarchical -filter "ref_name == BUFx16f_ASAP7_75t_L"] {
    set name [get_full_name $tap]
    if {![string match *clktap_* $name] || [get_full_name [get_nets -of_objects [get_pins $name/A]]] ne "clk"} {
        continue
    }
    set box [[sta::sta_to_db_inst $tap] getBBox]
    set point [nearest_free [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    lappend leaves [list $point $name/A tap $name]
}
set root $port_point
spread $root distance parent
foreach leaf $leaves {
    if {![info exists distance([lindex $leaf 0])]} {
        utl::error FLW 421 "no path from the clock port to the clock leaf [lindex $leaf 1]"
    }
}

# ---------------------------------------------------------------------
# Trunk buffers
# ---------------------------------------------------------------------

# Going out from the port, a buffer stands on the first free point 70
# um past the buffer above it, and on the last free point before the
# route crosses the keep-out, so that no wire runs over 70 um without a
# buffer. The farthest partition sets every leaf's time, and with
# buffers every 50 um (31 ps a stage) it arrived 110 ps later than at
# 70 um. Each leaf and buffer is driven by the nearest
# buffer above it on its route, and the trunk starts with a buffer at
# the port.
set spacing 35

proc build_trunk {net group} {
    upvar 1 distance distance parent parent free free root root pitch pitch spacing spacing
    array set on_trunk {}
    array set children {}
    foreach leaf $group {
        set point [lindex $leaf 0]
        while {$point ne $root && ![info exists on_trunk($point)]} {
            set on_trunk($point) 1
            lappend children($parent($point)) $point
            set point $parent($point)
        }
    }
    set ordered {}
    foreach point [array names on_trunk] {
        lappend ordered [list $distance($point) $point]
    }
    array set above [list $root $root]
    set points {}
    set longest 0
    foreach item [lsort -integer -index 0 $ordered] {
        set point [lindex $item 1]
        set upper $above($parent($point))
        set run [expr {$distance($point) - $distance($upper)}]
        set crossing 0
        foreach child [expr {[info exists children($point)] ? $children($point) : {}}] {
            if {![info exists free($child)]} {
                set crossing 1
            }
        }
        if {[info exists free($point)] && [info exists children($point)] && ($run >= $spacing || ($crossing && $run >= 5))} {
            set above($point) $point
            lappend points $point
            set longest [expr {max($longest, $run)}]
        } else {
            set above($point) $upper
        }
    }
    array set loads_of {}
    foreach leaf $group {
        set point [lindex $leaf 0]
        set upper [expr {$point eq $root ? $root : $above($parent($point))}]
        set longest [expr {max($longest, $distance($point) - $distance($upper))}]
        lappend loads_of($upper) [lindex $leaf 1]
    }
    set buffers {}
    foreach point [lreverse $points] {
        set buffer [insert_clock_buffer $loads_of($point) $point clktrunk $net]
        lappend buffers $buffer
        lappend loads_of($above($parent($point))) $buffer/A
    }
    lappend buffers [insert_clock_buffer $loads_of($root) $root clktrunk $net]
    return [list $buffers $longest]
}

proc net_of {pin_name} {
    return [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
}

# ---------------------------------------------------------------------
# Leaf timing
# ---------------------------------------------------------------------

# Every leaf time is a clock arrival at SS midway between early and
# late, as the port budgets of both levels count it. A tap's time is its
# registers' mean (the sensor's clock pin for its own tap), a
# partition's its latest pin arrival plus the partition's own mean
# register arrival. The view's max_clock_tree_path is its latest sink
# without derates, not that mean: the offset between the two differs
# from build to build, even in sign, and no port budget carries it.
set trunk_corner slow

set register_pins {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[regexp {^(SDF|DLL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend register_pins $pin
    }
}
set sensor_pins [lmap sensor [get_cells -filter "ref_name == rte_sensor"] {get_pins [get_full_name $sensor]/clk}]

# Each register's tap, found by walking up its clock path
array unset tap_registers
foreach pin [concat $register_pins $sensor_pins] {
    set current $pin
    for {set depth 0} {$depth < 24} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $current] -filter "direction==output"]
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell ref_name] eq "BUFx16f_ASAP7_75t_L" && [string match *clktap_* [get_full_name $cell]]} {
            lappend tap_registers([get_full_name $cell]) $pin
            break
        }
        set current [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
        foreach input [get_pins -of_objects $cell -filter "direction==input"] {
            if {[get_property $input is_clock]} {
                set current $input
            }
        }
    }
}

# The rising arrival in ps, or empty where the clock reaches the pin on
# no rising edge. The path iterators read the arrivals as they stand,
# so the callers bring the timing up to date first.
proc midpoint_arrival {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk $corner]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc part_pin_arrival {name corner} {
    sta::worst_slack_cmd max
    set arrival [midpoint_arrival [get_pins $name] $corner]
    if {$arrival eq ""} {
        utl::error FLW 427 "the clock reaches the partition clock pin $name on no rising edge"
    }
    return $arrival
}

# A clock pin that the clock reaches on no rising edge (clock tree 3 on
# placement 8 had one) is left out of the mean and counted.
proc mean_arrival {pins corner} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [midpoint_arrival $pin $corner]
        if {$arrival eq ""} {
            continue
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count < [llength $pins]} {
        utl::warn FLW 417 "[expr {[llength $pins] - $count}] of [llength $pins] clock pins have no rising arrival and are left out of the mean"
    }
    if {$count == 0} {
        utl::error FLW 418 "no clock pin of [llength $pins] has a rising arrival"
    }
    return [expr {$total / $count}]
}

proc leaf_time {leaf} {
    upvar 1 tap_registers tap_registers part_arrival part_arrival trunk_corner trunk_corner
    lassign $leaf point input kind members
    if {$kind eq "tap"} {
        if {![info exists tap_registers($members)]} {
            return ""
        }
        return [mean_arrival $tap_registers($members) $trunk_corner]
    }
    set latest [tcl::mathfunc::max {*}[lmap pin $members {part_pin_arrival $pin $trunk_corner}]]
    return [expr {$latest + $part_arrival}]
}

# ---------------------------------------------------------------------
# Port buffer
# ---------------------------------------------------------------------

# The port's driving cell (BUFx2 in the constraints) sees one buffer
# beside it, which takes every leaf
set port_buffer [insert_clock_buffer [lmap leaf $leaves {lindex $leaf 1}] $root clkport]
set port_net [net_of $port_buffer/Y]

# ---------------------------------------------------------------------
# Delay line
# ---------------------------------------------------------------------

# A first trunk to all leaves gives each leaf's time. Every leaf is then
# brought to the latest one's time with delay buffers of about 18 ps.
# Leaves near the port need up to 40, so the delay stands once, in a
# line of buffers at the port: a leaf needing n joins the line after
# three times n/3 buffers, rounded down less one, and each group of
# leaves that join at one point gets its own trunk from there.
lassign [build_trunk $port_net $leaves] first_trunk longest
detailed_placement
estimate_parasitics -placement
set times [lmap leaf $leaves {leaf_time $leaf}]
set latest [tcl::mathfunc::max {*}[lmap time $times {if {$time eq ""} continue; set time}]]

set step_delay 18.0
set group_step 3
set joins {}
foreach leaf $leaves time $times {
    set count 0
    if {$time ne ""} {
        set count [expr {int(round(($latest - $time) / $step_delay))}]
    }
    lappend joins [expr {$group_step * (max(0, $count - 1) / $group_step)}]
}

# The first trunk's buffers leave; their loads return to the port buffer
foreach name $first_trunk {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set input_net  [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}
estimate_parasitics -placement

set line_net $port_net
set line_length [tcl::mathfunc::max {*}$joins]
set trunk_count 0
for {set position 0} {$position <= $line_length} {incr position} {
    set group {}
    set later {}
    foreach leaf $leaves join $joins {
        if {$join == $position} {
            lappend group $leaf
        } elseif {$join > $position} {
            lappend later [lindex $leaf 1]
        }
    }
    if {[llength $later] > 0} {
        set next_buffer [insert_clock_buffer $later $root clkline $line_net]
    }
    if {[llength $group] > 0} {
        lassign [build_trunk $line_net $group] buffers group_longest
        incr trunk_count [llength $buffers]
        set longest [expr {max($longest, $group_longest)}]
    }
    if {[llength $later] > 0} {
        set line_net [net_of $next_buffer/Y]
    }
}
set added $line_length
utl::info FLW 412 [format "%d trunk buffers and a line of %d delay buffers to %d leaves, longest unbuffered route %.0f um" \
    $trunk_count $line_length [llength $leaves] [expr {$longest * $pitch}]]
detailed_placement
estimate_parasitics -placement

proc add_delay {input count point name} {
    upvar 1 pitch pitch
    set load $input
    for {set k 0} {$k < $count} {incr k} {
        set buffer [insert_clock_buffer [list $load] $point $name]
        set load $buffer/A
    }
}

# What a leaf still misses is added at its input
for {set round 0} {$round < 3} {incr round} {
    set times [lmap leaf $leaves {leaf_time $leaf}]
    set latest [tcl::mathfunc::max {*}[lmap time $times {if {$time eq ""} continue; set time}]]
    set extra 0
    set index 0
    foreach leaf $leaves {
        set time [lindex $times $index]
        if {$time ne ""} {
            set count [expr {int(round(($latest - $time) / $step_delay))}]
            add_delay [lindex $leaf 1] $count [lindex $leaf 0] clkdelay
            incr extra $count
        }
        incr index
    }
    incr added $extra
    if {$extra == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
utl::info FLW 413 "$added delay buffers in the trunk"

# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------

# The top's registers' mean arrival as its constraints count it, against
# each partition pin plus the partition's own mean
proc report_partition_clocks {part_clock_pins part_arrival corner} {
    set mean   [mean_clock_arrival clk $corner]
    set target [expr {$mean - $part_arrival}]
    utl::info FLW 414 [format "%s: registers' mean arrival %.1f ps, partition pin target %.1f ps (less the partition's mean register arrival %.1f ps)" \
        $corner $mean $target $part_arrival]
    foreach clock_pin $part_clock_pins {
        set pin "[[$clock_pin getInst] getName]/clk"
        set arrival [part_pin_arrival $pin $corner]
        utl::info FLW 408 [format "%s %s arrival %.1f ps, target %.1f ps, error %+.1f ps" \
            $corner $pin $arrival $target [expr {$arrival - $target}]]
    }
}
report_partition_clocks $part_clock_pins $part_arrival slow
report_partition_clocks $part_clock_pins $part_arrival_fast fast
foreach leaf $leaves {
    lassign $leaf point input kind members
    if {$kind eq "tap" && [info exists tap_registers($members)]} {
        utl::info FLW 415 [format "%s: %d registers, mean arrival %.1f ps" \
            $members [llength $tap_registers($members)] [mean_arrival $tap_registers($members) $trunk_corner]]
    }
}
