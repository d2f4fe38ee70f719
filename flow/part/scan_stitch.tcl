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
# Scan flops in serpentine order
# ---------------------------------------------------------------------

# Bands of rows are walked west to east and east to west in turn, and the
# walk is cut into four runs of equal length, so each chain keeps to one
# stretch of the outline and no shift wire crosses the block.
set entries {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {int($y / ($band_height * $dbu))}]
    if {$band % 2} {
        set key [expr {-$x}]
    } else {
        set key $x
    }
    lappend entries [list $band $key [$inst getName] $inst]
}

set flop_count [llength $entries]
if {$flop_count < $chain_count} {
    utl::error FLW 921 "only $flop_count scan flops for $chain_count chains"
}
set ordered [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $entries]]]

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
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $chain_length}]
    set last [expr {min($flop_count, $first + $chain_length) - 1}]

    set shift_net [port_net $block "scan_in\[$chain\]"]
    for {set index $first} {$index <= $last} {incr index} {
        set inst [lindex $ordered $index 3]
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
    set inst [lindex $entry 3]
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        incr held
    }
}
if {$held} {
    utl::error FLW 926 "$held scan flops left out of the chains"
}

utl::info FLW 927 "stitched $flop_count scan flops into $chain_count chains"
