# =====================================================================
# scan_stitch.tcl
# Eight top chains through the partitions' own chains
# =====================================================================

set block [ord::get_db_block]

set clock_net [[$block findBTerm clk] getNet]
set chains 8
set partition_chains 4

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Drivers that the RTL's constant scan outputs and inputs leave behind:
# tie cells and the buffers after them, once nothing reads them.
proc remove_if_unread {inst} {
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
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
                remove_if_unread [$iterm getInst]
            }
        }
    }
}

# Takes a partition input off the RTL's constant
proc release_input {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $iterm disconnect
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            remove_if_unread [$driver getInst]
        }
    }
}

proc add_lockup {name data_net clock_net location} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
    set latch [odb::dbInst_create $block $master $name]
    [$latch findITerm D] connect $data_net
    [$latch findITerm CLK] connect $clock_net
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $output
    $latch setLocation [lindex $location 0] [lindex $location 1]
    $latch setPlacementStatus PLACED
    return $output
}

# ---------------------------------------------------------------------
# Scan flops and partitions
# ---------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rte_part"} {
        lappend partitions [$inst getName]
    }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != $chains} {
    utl::error FLW 301 "expected $chains rte_part instances, found [llength $partitions]"
}

# Each chain enters its partition at scan_in[0]
set entries {}
foreach name $partitions {
    set inst [$block findInst $name]
    lappend entries [pin_point [$inst findITerm {scan_in[0]}]]
}

# ---------------------------------------------------------------------
# Shares of the top's flops
# ---------------------------------------------------------------------

# Every flop goes to the nearest partition entry that still has room,
# nearest pairs first, so that the shares differ by one flop at most.
set capacities {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend capacities [expr {[llength $flops] / $chains + ($chain < [llength $flops] % $chains)}]
}
set pairs {}
set index 0
foreach inst $flops {
    set point [inst_point $inst]
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend pairs [list [distance $point [lindex $entries $chain]] $index $chain]
    }
    incr index
}
set pairs [lsort -integer -index 0 $pairs]

set owner [lrepeat [llength $flops] -1]
set shares [lrepeat $chains {}]
foreach pair $pairs {
    lassign $pair length index chain
    if {[lindex $owner $index] >= 0 || [llength [lindex $shares $chain]] >= [lindex $capacities $chain]} {
        continue
    }
    lset owner $index $chain
    lset shares $chain [concat [lindex $shares $chain] [list $index]]
}

# ---------------------------------------------------------------------
# Order within a share
# ---------------------------------------------------------------------

# Nearest neighbour, walked back from the partition entry and then
# reversed, so that each chain leaves its last top flop beside its
# partition.
proc order_share {members points entry} {
    set left $members
    set here $entry
    set walk {}
    while {[llength $left]} {
        set best 0
        set best_length [distance $here [lindex $points [lindex $left 0]]]
        for {set position 1} {$position < [llength $left]} {incr position} {
            set length [distance $here [lindex $points [lindex $left $position]]]
            if {$length < $best_length} {
                set best $position
                set best_length $length
            }
        }
        set next [lindex $left $best]
        lappend walk $next
        set here [lindex $points $next]
        set left [lreplace $left $best $best]
    }
    return [lreverse $walk]
}

set points {}
foreach inst $flops {
    lappend points [inst_point $inst]
}

# ---------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------

set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set partition [$block findInst [lindex $partitions $chain]]
    set order [order_share [lindex $shares $chain] $points [lindex $entries $chain]]

    # Top flops from the scan input
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach index $order {
        set flop [lindex $flops $index]
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # Through the partition's chains, a lockup before each entry
    for {set link 0} {$link < $partition_chains} {incr link} {
        set entry [$partition findITerm "scan_in\[$link\]"]
        set previous [add_lockup "scan_lockup_${chain}_${link}" $previous $clock_net [pin_point $entry]]
        incr lockups
        release_input $entry
        $entry connect $previous
        set previous [[$partition findITerm "scan_out\[$link\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_${chain}_part_out_${link}"]
            [$partition findITerm "scan_out\[$link\]"] connect $previous
        }
    }

    # The partition's last chain drives the scan output, in place of the
    # RTL's constant. A lockup there would open at the falling edge and
    # miss scan_out's 40% budget in functional mode; no register of the
    # top captures after it, so none is needed.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set drivers {}
    foreach iterm [$port_net getITerms] {
        lappend drivers [$iterm getInst]
        $iterm disconnect
    }
    set exit [$partition findITerm "scan_out\[[expr {$partition_chains - 1}]\]"]
    $exit disconnect
    $exit connect $port_net
    if {[llength [$previous getITerms]] == 0 && [llength [$previous getBTerms]] == 0} {
        odb::dbNet_destroy $previous
    }
    foreach inst $drivers {
        remove_if_unread $inst
    }

    utl::info FLW 302 [format "scan chain %d: %d top flops, %d lockups, %d partition chains of %s" \
        $chain [llength $order] $partition_chains $partition_chains [$partition getName]]
}

utl::info FLW 303 "stitched [llength $flops] top flops and $lockups lockups into $chains chains"
