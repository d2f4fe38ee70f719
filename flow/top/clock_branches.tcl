# =====================================================================
# clock_branches.tcl
# Buffered clock branches from the port to the partitions
# =====================================================================

# Sourced by flow/top/cts_repair.tcl once the register tree is built,
# with part_clock_pins, insertion and block set there

# ---------------------------------------------------------------------
# Free space for the branches
# ---------------------------------------------------------------------

# Clock buffers stand only in rows, which the floorplan cuts around the
# partitions, and never in a hard blockage (the notch and the sensor's
# 10 um clock-buffer keep-out). The branches follow a 2 um grid of those
# points, so that no branch crosses a partition without a buffer.
set dbu   [$block getDbUnitsPerMicron]
set pitch 2.0
set die   [$block getDieArea]
set columns [expr {int([$die xMax] / $dbu / $pitch) + 1}]
set lines   [expr {int([$die yMax] / $dbu / $pitch) + 1}]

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
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    set i_first [expr {int(floor([$box xMin] / double($dbu) / $pitch))}]
    set i_last  [expr {int(ceil([$box xMax] / double($dbu) / $pitch))}]
    set j_first [expr {int(floor([$box yMin] / double($dbu) / $pitch))}]
    set j_last  [expr {int(ceil([$box yMax] / double($dbu) / $pitch))}]
    for {set i $i_first} {$i <= $i_last} {incr i} {
        for {set j $j_first} {$j <= $j_last} {incr j} {
            unset -nocomplain free($i,$j)
        }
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
                    return [list [expr {$i0 + $di}] [expr {$j0 + $dj}]]
                }
            }
        }
    }
    utl::error FLW 420 "no free clock buffer site near ($x, $y)"
}

# ---------------------------------------------------------------------
# Distance from the clock port
# ---------------------------------------------------------------------

set root_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set root [nearest_free [expr {[$port_box xCenter] / double($dbu)}] [expr {[$port_box yCenter] / double($dbu)}]]

array unset distance
set distance([join $root ,]) 0
set front [list $root]
while {[llength $front] > 0} {
    set next {}
    foreach point $front {
        lassign $point i j
        set step [expr {$distance($i,$j) + 1}]
        foreach {di dj} {1 0 -1 0 0 1 0 -1} {
            set key [expr {$i + $di}],[expr {$j + $dj}]
            if {[info exists free($key)] && ![info exists distance($key)]} {
                set distance($key) $step
                lappend next [list [expr {$i + $di}] [expr {$j + $dj}]]
            }
        }
    }
    set front $next
}

# ---------------------------------------------------------------------
# Branch routes
# ---------------------------------------------------------------------

# Each clock pin is reached from the channel in front of it, 4 um out
# from the partition's edge, past the rows' halo. Pins that face each
# other across a channel share one branch.
set groups {}
foreach clock_pin $part_clock_pins {
    set pin_box  [$clock_pin getBBox]
    set part_box [[$clock_pin getInst] getBBox]
    set x [expr {[$pin_box xCenter] / double($dbu)}]
    set y [expr {[$pin_box yCenter] / double($dbu)}]
    set edges [list \
        [expr {abs([$pin_box xCenter] - [$part_box xMin])}] -4 0 \
        [expr {abs([$pin_box xCenter] - [$part_box xMax])}]  4 0 \
        [expr {abs([$pin_box yCenter] - [$part_box yMin])}]  0 -4 \
        [expr {abs([$pin_box yCenter] - [$part_box yMax])}]  0 4]
    set nearest [lindex [lsort -real -index 0 [list {*}[lmap {d dx dy} $edges {list $d $dx $dy}]]] 0]
    lassign $nearest - dx dy
    set access [list [expr {$x + $dx}] [expr {$y + $dy}]]
    set joined 0
    set index 0
    foreach group $groups {
        lassign $group point pins
        if {abs([lindex $point 0] - [lindex $access 0]) + abs([lindex $point 1] - [lindex $access 1]) < 16.0} {
            lset groups $index 1 [concat $pins [list $clock_pin]]
            set joined 1
            break
        }
        incr index
    }
    if {!$joined} {
        lappend groups [list $access [list $clock_pin]]
    }
}

# The route back to the port keeps its direction while the distance
# falls, so that the branch runs straight along each channel
proc route_to_root {start} {
    upvar 1 distance distance
    set path [list $start]
    lassign $start i j
    set direction {0 0}
    while {$distance($i,$j) > 0} {
        set moves [list $direction {1 0} {-1 0} {0 1} {0 -1}]
        foreach move $moves {
            lassign $move di dj
            set key [expr {$i + $di}],[expr {$j + $dj}]
            if {($di != 0 || $dj != 0) && [info exists distance($key)] && $distance($key) == $distance($i,$j) - 1} {
                set direction $move
                break
            }
        }
        incr i [lindex $direction 0]
        incr j [lindex $direction 1]
        lappend path [list $i $j]
    }
    return [lreverse $path]
}

# ---------------------------------------------------------------------
# Buffers along each branch
# ---------------------------------------------------------------------

# A buffer at most every 50 um of branch, the last one in front of the
# partition pins. insert_buffer numbers each new cell, so the new
# buffer is found as the driver of the load it was given.
set branch_cell BUFx12f_ASAP7_75t_L
set spacing     50.0

proc driver_of {pin_name} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    return [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]]
}

proc insert_clock_buffer {cell loads point name} {
    upvar 1 pitch pitch
    lassign $point i j
    insert_buffer -buffer_cell $cell -net clk -load_pins $loads \
        -location [list [expr {$i * $pitch}] [expr {$j * $pitch}]] \
        -buffer_name $name -net_name ${name}_net
    return [driver_of [lindex $loads 0]]
}

# The pins join the port's net ahead of the first insertion, since
# insert_buffer stops on parasitics older than the netlist (EST-0104)
foreach clock_pin $part_clock_pins {
    $clock_pin connect $root_net
}
estimate_parasitics -placement

set branches {}
set index 0
foreach group $groups {
    lassign $group access pins
    set target_point [nearest_free {*}$access]
    if {![info exists distance([join $target_point ,])]} {
        utl::error FLW 421 "no route from the clock port to [lindex $access 0], [lindex $access 1]"
    }
    set path [route_to_root $target_point]
    set length [expr {([llength $path] - 1) * $pitch}]
    set count [expr {max(1, int(ceil($length / $spacing)))}]

    set loads {}
    foreach clock_pin $pins {
        lappend loads "[[$clock_pin getInst] getName]/clk"
    }
    set name clkbranch_$index
    for {set k $count} {$k >= 1} {incr k -1} {
        set along [expr {$length - ($count - $k) * $spacing}]
        set point [lindex $path [expr {int(round($along / $pitch))}]]
        set buffer [insert_clock_buffer $branch_cell $loads $point ${name}_$k]
        set loads [list $buffer/A]
    }
    lappend branches [list $name $path $loads [lmap p $pins {string cat [[$p getInst] getName] /clk}] $count $length]
    incr index
}

# ---------------------------------------------------------------------
# Branch timing
# ---------------------------------------------------------------------

proc register_mean {} {
    set total 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 406 "no scan flop on the clock tree"
    }
    return [expr {$total / $count}]
}

proc branch_arrival {branch} {
    set latest 0.0
    foreach pin [lindex $branch 3] {
        set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
    }
    return $latest
}

proc place_and_time {} {
    detailed_placement
    estimate_parasitics -placement
}

place_and_time
set mean [register_mean]
set latest 0.0
foreach branch $branches {
    set latest [expr {max($latest, [branch_arrival $branch])}]
}

# The longest branch may reach its partition later than the registers'
# mean less the insertion delay. The register tree then waits behind a
# chain of buffers at the port, one for each 18 ps or so missing.
set step_delay 18.0
set register_delay [expr {int(ceil(($latest + $insertion - $mean + 5.0) / $step_delay))}]
if {$register_delay > 0} {
    set first_buffers [lmap branch $branches {lindex $branch 2 0}]
    set loads {}
    foreach iterm [$root_net getITerms] {
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal] && [lsearch -exact $first_buffers $pin_name] < 0} {
            lappend loads $pin_name
        }
    }
    set root_point [nearest_free [expr {[$port_box xCenter] / double($dbu)}] [expr {[$port_box yCenter] / double($dbu)} - 6.0]]
    for {set k 1} {$k <= $register_delay} {incr k} {
        set buffer [insert_clock_buffer $branch_cell $loads $root_point clkdelay_$k]
        set loads [list $buffer/A]
    }
    place_and_time
    set mean [register_mean]
}
set target [expr {$mean - $insertion}]
utl::info FLW 422 [format "register tree behind %d delay buffers: mean arrival %.1f ps, partition pin target %.1f ps" \
    [expr {max(0, $register_delay)}] $mean $target]

# Each branch gets delay buffers at its start, near the port, until its
# pins come within half a buffer's delay of the target
for {set round 0} {$round < 4} {incr round} {
    set added 0
    set index 0
    foreach branch $branches {
        lassign $branch name path loads
        set missing [expr {$target - [branch_arrival $branch]}]
        set extra [expr {int(round($missing / $step_delay))}]
        for {set k 0} {$k < $extra} {incr k} {
            set point [lindex $path [expr {min([llength $path] - 1, 3 + 4 * $index)}]]
            set buffer [insert_clock_buffer $branch_cell $loads $point ${name}_pad]
            set loads [list $buffer/A]
            incr added
        }
        lset branches $index 2 $loads
        incr index
    }
    if {$added == 0} {
        break
    }
    place_and_time
    set mean [register_mean]
    set target [expr {$mean - $insertion}]
}

foreach branch $branches {
    lassign $branch name path loads pins count length
    set arrival [branch_arrival $branch]
    utl::info FLW 408 [format "%s on %s: %.0f um, %d buffers and %d delay buffers, arrival %.1f ps, target %.1f ps, error %+.1f ps" \
        [join $pins " "] $name $length $count [llength [get_cells -quiet ${name}_pad*]] $arrival $target [expr {$arrival - $target}]]
}
