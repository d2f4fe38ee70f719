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

# A leaf net qualifies when only clock buffers stand
# between it and the clock port, so no clock gate can stop an SRAM.
proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc ungated_leaf {net root} {
    set hops 0
    while {$net ne $root} {
        set driver [net_driver_inst $net]
        if {$driver eq "NULL"} {
            return 0
        }
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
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
# SRAM clock pins near the nearest ungated leaf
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
    # Two buffers up the leaf's branch: the SRAM inputs have hundreds of
    # picoseconds of setup to spare and need 50 ps of hold, so an earlier
    # clock saves hold buffers at their pins
    for {set level 0} {$level < 2} {incr level} {
        set driver [net_driver_inst $best_net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set parent [[$driver findITerm A] getNet]
        if {$parent eq "NULL" || $parent eq $root} {
            break
        }
        set best_net $parent
    }
    $clock_pin connect $best_net
    utl::info FLW 934 "[[$clock_pin getInst] getName] clock on [$best_net getName], [expr {$best_distance / double($dbu)}] um from the nearest leaf's sink"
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
