# =====================================================================
# scan_stitch.tcl
# Four scan chains stitched by location
# =====================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4

# Band height of the serpentine, in microns
set band_height 8.64

# ---------------------------------------------------------------------
# Scan flops in serpentine order, one clock branch after another
# ---------------------------------------------------------------------

# Flops behind different clock gates end up on branches of the tree with
# different delays, so a shift from one branch to the next is a hold
# risk. Each chain therefore walks the flops of one branch (the net on
# their clock pins) before it moves on. Within a branch, bands of rows are
# walked west to east and east to west in turn. The branches follow one
# another in the same serpentine order of their centres, and the walk is
# cut into four runs of equal length.
proc serpentine_key {x y band_size} {
    set band [expr {int($y / $band_size)}]
    if {$band % 2} {
        return [list $band [expr {-$x}]]
    }
    return [list $band $x]
}

set band_size [expr {$band_height * $dbu}]
set branches [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        utl::error FLW 920 "[$inst getName] has no clock"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend branches [$clock_net getName] [list {*}[serpentine_key $x $y $band_size] [$inst getName] $inst $x $y]
}

set branch_order {}
dict for {name members} $branches {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 4]}]
        set sum_y [expr {$sum_y + [lindex $member 5]}]
    }
    set count [llength $members]
    lappend branch_order [list {*}[serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $band_size] $name]
}
set branch_order [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $branch_order]]]

set entries {}
foreach branch $branch_order {
    set members [dict get $branches [lindex $branch 2]]
    set members [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $members]]]
    foreach member $members {
        lappend entries [list [lindex $member 2] [lindex $member 3]]
    }
}

set flop_count [llength $entries]
if {$flop_count < $chain_count} {
    utl::error FLW 921 "only $flop_count scan flops for $chain_count chains"
}
set ordered $entries

# ---------------------------------------------------------------------
# Chain ports
# ---------------------------------------------------------------------

# scan_out is tied low in the RTL, through the port buffer that the flow
# adds. The chain's last output takes the tie's place at the buffer, and
# the tie goes once nothing else reads it.
proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 922 "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_chain"]
        $port connect $net
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc tie_sink {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    set sink $port
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            utl::error FLW 923 "[$net getName] has no driver"
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match TIE* $master]} {
            return [list $sink $net [$driver getInst]]
        }
        if {![string match BUF* $master]} {
            utl::error FLW 923 "$name is driven by $master, not a tie cell"
        }
        set sink [[$driver getInst] findITerm A]
        set net [$sink getNet]
    }
    utl::error FLW 923 "$name is not driven"
}

# ---------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------

set ties [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]

    set shift_net [port_net $block "scan_in\[$chain\]"]
    for {set index $first} {$index <= $last} {incr index} {
        set inst [lindex $ordered $index 1]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $shift_net

        set shift_net [[$inst findITerm QN] getNet]
        if {$shift_net eq "NULL"} {
            utl::error FLW 924 "[$inst getName] has no output net"
        }
    }

    lassign [tie_sink $block "scan_out\[$chain\]"] sink tie_net tie
    $sink disconnect
    $sink connect $shift_net
    dict set ties [$tie getName] [list $tie $tie_net]

    utl::info FLW 925 "scan chain $chain: [expr {$last - $first + 1}] flops"
}

# Ties that fed only the chain outputs
dict for {name tie_entry} $ties {
    lassign $tie_entry tie tie_net
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}

# ---------------------------------------------------------------------
# No flop left holding its own output
# ---------------------------------------------------------------------

set held 0
foreach entry $entries {
    set inst [lindex $entry 1]
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        incr held
    }
}
if {$held} {
    utl::error FLW 926 "$held scan flops left out of the chains"
}

utl::info FLW 927 "stitched $flop_count scan flops of [dict size $branches] clock branches into $chain_count chains"
