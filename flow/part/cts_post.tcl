# =====================================================================
# cts_post.tcl
# SRAMs on the register tree, repair after the tree
# =====================================================================

global sram_clock_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------
# Ungated leaf nets of the register tree
# ---------------------------------------------------------------------

# A leaf net qualifies when only clock buffers and inverters stand
# between it and the clock port, so no clock gate can stop an SRAM.
proc ungated_leaf {net root} {
    set hops 0
    while {$net ne $root} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL" || [incr hops] > 32} {
            return 0
        }
    }
    return 1
}

set root [[$block findBTerm clk] getNet]
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq $root || [dict exists $leaves [$net getName]]} {
        continue
    }
    if {[ungated_leaf $net $root]} {
        dict set leaves [$net getName] [list $net [$inst getLocation]]
    }
}
if {[dict size $leaves] == 0} {
    utl::error FLW 933 "no ungated leaf net in the clock tree"
}

# ---------------------------------------------------------------------
# SRAM clock pins to the nearest ungated leaf
# ---------------------------------------------------------------------

foreach entry $sram_clock_pins {
    lassign $entry clock_pin old_net
    set pin_x [[$clock_pin getBBox] xMin]
    set pin_y [[$clock_pin getBBox] yMin]
    set best_net NULL
    set best_distance 0
    dict for {name leaf} $leaves {
        lassign $leaf net location
        set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
        if {$best_net eq "NULL" || $distance < $best_distance} {
            set best_net $net
            set best_distance $distance
        }
    }
    $clock_pin connect $best_net
    utl::info FLW 934 "[[$clock_pin getInst] getName] clock on [$best_net getName], [expr {$best_distance / double($dbu)}] um from a sink"
}

# ---------------------------------------------------------------------
# Repair against the constraints read again
# ---------------------------------------------------------------------

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -repair_tns 100
detailed_placement
check_placement -verbose
