# =====================================================================
# scan_order.tcl
# Top scan flops reordered along the global placement
# =====================================================================

# flow/top/scan_stitch.tcl links the chains on the placement without
# pins, which global placement then undoes: on top placement 22 the
# leaf port's entries moved from x = 363 um to the west edge after
# being stitched, and 1,259 links of the top's flops ran over 60 um,
# up to 883 um. Here every top flop is taken off its chain and the
# chains are linked again on the placed cells, each from its scan_in
# net to its first lockup, so that ports, partitions, lockups and the
# chain lengths stay as stitched.

set block [ord::get_db_block]
set chains 8
set partition_chains 4

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Net that feeds the first top flop of a chain, after the port buffer
proc chain_head {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[regexp {^(BUF|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        set next [$output getNet]
                    }
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            break
        }
        set net $next
    }
    return ""
}

# ---------------------------------------------------------------------
# Chain ends and flops
# ---------------------------------------------------------------------

set heads {}
set starts {}
set ends {}
set lockups {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set lockup [$block findInst "scan_lockup_${chain}_0"]
    if {$port eq "NULL" || $lockup eq "NULL"} {
        utl::error FLW 311 "chain $chain has no scan_in port or first lockup to reorder between"
    }
    set head [chain_head [$port getNet]]
    if {$head eq ""} {
        utl::error FLW 312 "scan_in\[$chain\] reaches no top flop"
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    lappend heads $head
    lappend starts [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend lockups $lockup
}

# Lockups back beside the partition pins that they drive, where the
# stitch put them and from where global placement drew them away (up to
# 369 um on top placement 22)
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rte_part"} {
        lappend partitions [$inst getName]
    }
}
set partitions [lsort -dictionary $partitions]
for {set chain 0} {$chain < $chains} {incr chain} {
    set partition [$block findInst [lindex $partitions $chain]]
    for {set link 0} {$link < $partition_chains} {incr link} {
        set lockup [$block findInst "scan_lockup_${chain}_${link}"]
        lassign [[$partition findITerm "scan_in\[$link\]"] getAvgXY] found x y
        if {$lockup eq "NULL" || !$found} {
            utl::error FLW 315 "no lockup or pin for link $link of chain $chain"
        }
        $lockup setLocation $x $y
        if {$link == 0} {
            lappend ends [list $x $y]
        }
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# ---------------------------------------------------------------------
# Order along a Hilbert curve over the die
# ---------------------------------------------------------------------

# The curve keeps neighbours in the order near each other on the die,
# so that equal cuts of it are compact groups of flops.
proc hilbert_index {side x y} {
    set index 0
    for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

set die  [$block getDieArea]
set side 1024
set cell [expr {max([$die dx], [$die dy]) / double($side) + 1}]
set keyed {}
foreach inst $flops {
    lassign [centre $inst] x y
    set column [expr {int(($x - [$die xMin]) / $cell)}]
    set row    [expr {int(($y - [$die yMin]) / $cell)}]
    lappend keyed [list [hilbert_index $side $column $row] $inst [list $x $y]]
}
set keyed [lsort -integer -index 0 $keyed]

# ---------------------------------------------------------------------
# Cuts to chains
# ---------------------------------------------------------------------

# The order is cut into eight runs of equal length, the first ones a
# flop longer, and each run goes to the chain whose port and partition
# entry are nearest its two ends, walked in the better direction; all
# assignments are tried. The cuts are tried at 256 places round the
# curve, closed from its end back to its start, and the place with the
# shortest links is kept.
set count  [llength $keyed]
set points [lmap entry $keyed {lindex $entry 2}]
set sums {0}
set total 0
for {set index 0} {$index < $count} {incr index} {
    set total [expr {$total + [distance [lindex $points $index] [lindex $points [expr {($index + 1) % $count}]]]}]
    lappend sums $total
}

proc run_length {sums first links} {
    set count [expr {[llength $sums] - 1}]
    if {$first + $links <= $count} {
        return [expr {[lindex $sums [expr {$first + $links}]] - [lindex $sums $first]}]
    }
    return [expr {[lindex $sums $count] - [lindex $sums $first] + [lindex $sums [expr {$first + $links - $count}]]}]
}

# The flow sources this file inside a procedure, so the search keeps
# its state in a namespace
namespace eval scan_order {
    variable costs {}
    variable best {}
    variable best_cost 0
    variable choice {}
}

proc best_assignment {segment used cost} {
    upvar #0 scan_order::costs costs scan_order::best best scan_order::best_cost best_cost \
        scan_order::choice choice
    set chains [llength $costs]
    if {$cost >= $best_cost} {
        return
    }
    if {$segment == $chains} {
        set best_cost $cost
        set best $choice
        return
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
        if {[lindex $used $chain]} {
            continue
        }
        lset choice $segment $chain
        best_assignment [expr {$segment + 1}] [lreplace $used $chain $chain 1] \
            [expr {$cost + [lindex $costs $segment $chain]}]
    }
}

set lengths {}
for {set segment 0} {$segment < $chains} {incr segment} {
    lappend lengths [expr {$count / $chains + ($segment < $count % $chains)}]
}

set kept_cost 1e18
for {set trial 0} {$trial < 256} {incr trial} {
    set offset [expr {$trial * $count / 256}]
    set firsts {}
    set costs {}
    set reversed {}
    set inside 0
    set first $offset
    for {set segment 0} {$segment < $chains} {incr segment} {
        set length [lindex $lengths $segment]
        set head_point [lindex $points [expr {$first % $count}]]
        set tail_point [lindex $points [expr {($first + $length - 1) % $count}]]
        set inside [expr {$inside + [run_length $sums [expr {$first % $count}] [expr {$length - 1}]]}]
        set row_costs {}
        set row_reversed {}
        for {set chain 0} {$chain < $chains} {incr chain} {
            set forward  [expr {[distance [lindex $starts $chain] $head_point] + [distance $tail_point [lindex $ends $chain]]}]
            set backward [expr {[distance [lindex $starts $chain] $tail_point] + [distance $head_point [lindex $ends $chain]]}]
            lappend row_costs [expr {min($forward, $backward)}]
            lappend row_reversed [expr {$backward < $forward}]
        }
        lappend firsts [expr {$first % $count}]
        lappend costs $row_costs
        lappend reversed $row_reversed
        incr first $length
    }
    set scan_order::costs $costs
    set scan_order::best {}
    set scan_order::best_cost [expr {$kept_cost - $inside}]
    set scan_order::choice [lrepeat $chains -1]
    best_assignment 0 [lrepeat $chains 0] 0
    if {[llength $scan_order::best] && $inside + $scan_order::best_cost < $kept_cost} {
        set kept_cost [expr {$inside + $scan_order::best_cost}]
        set kept [list $firsts $scan_order::best $reversed]
    }
}
lassign $kept firsts best reversed

# ---------------------------------------------------------------------
# Long links undone
# ---------------------------------------------------------------------

# A run of the curve still jumps where the curve leaves one group of
# flops for another. Each link over 20 um is exchanged with the other
# link of its chain that shortens the chain most, reversing the flops
# between them (2-opt), with the port and the entry held at the ends.
proc shorten {path} {
    set last [expr {[llength $path] - 1}]
    set limit [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    for {set pass 0} {$pass < 20} {incr pass} {
        set changed 0
        for {set i 0} {$i < $last} {incr i} {
            set a [lindex $path $i 1]
            set b [lindex $path [expr {$i + 1}] 1]
            set ab [distance $a $b]
            if {$ab <= $limit} {
                continue
            }
            set best_gain 0
            set best_j -1
            for {set j 0} {$j < $last} {incr j} {
                if {abs($j - $i) < 2} {
                    continue
                }
                set c [lindex $path $j 1]
                set d [lindex $path [expr {$j + 1}] 1]
                if {$j > $i} {
                    set gain [expr {$ab + [distance $c $d] - [distance $a $c] - [distance $b $d]}]
                } else {
                    set gain [expr {$ab + [distance $c $d] - [distance $c $a] - [distance $d $b]}]
                }
                if {$gain > $best_gain} {
                    set best_gain $gain
                    set best_j $j
                }
            }
            if {$best_j < 0} {
                continue
            }
            set low  [expr {min($i, $best_j) + 1}]
            set high [expr {max($i, $best_j)}]
            set path [concat [lrange $path 0 [expr {$low - 1}]] [lreverse [lrange $path $low $high]] \
                [lrange $path [expr {$high + 1}] end]]
            set changed 1
        }
        if {!$changed} {
            break
        }
    }
    return $path
}

# ---------------------------------------------------------------------
# Relink
# ---------------------------------------------------------------------

# Drivers left without a load once their flop is relinked: buffers that
# repair or the port buffering put on the old links
proc remove_unread {inst} {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        } else {
            lappend inputs $net
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_unread [$iterm getInst]
            }
        }
    }
}

set old_drivers {}
foreach inst [concat $flops $lockups] {
    set input [expr {[string match DLL* [[$inst getMaster] getName]] ? [$inst findITerm D] : [$inst findITerm SI]}]
    set net [$input getNet]
    $input disconnect
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend old_drivers [[$iterm getInst] getName]
            }
        }
    }
}

set length 0
for {set segment 0} {$segment < $chains} {incr segment} {
    set chain [lindex $best $segment]
    set order {}
    for {set index 0} {$index < [lindex $lengths $segment]} {incr index} {
        set entry [lindex $keyed [expr {([lindex $firsts $segment] + $index) % $count}]]
        lappend order [lrange $entry 1 2]
    }
    if {[lindex $reversed $segment $chain]} {
        set order [lreverse $order]
    }
    set path [shorten [concat [list [list start [lindex $starts $chain]]] $order \
        [list [list end [lindex $ends $chain]]]]]

    set previous [lindex $heads $chain]
    foreach entry [lrange $path 1 end-1] {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    [[lindex $lockups $chain] findITerm D] connect $previous
    for {set index 0} {$index < [llength $path] - 1} {incr index} {
        set length [expr {$length + [distance [lindex $path $index 1] [lindex $path [expr {$index + 1}] 1]]}]
    }
    utl::info FLW 313 [format "scan chain %d: %d top flops, %d lockups, reordered" \
        $chain [expr {[llength $path] - 2}] $partition_chains]
}

foreach name [lsort -unique $old_drivers] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        remove_unread $inst
    }
}
utl::info FLW 314 [format "scan reorder: %d top flops on %.0f um of links" \
    [llength $flops] [expr {$length / double([$block getDbUnitsPerMicron])}]]
