# =====================================================================
# check_floorplan_part.tcl
# Placed partition against its floorplan and scan targets
# =====================================================================

read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ---------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------

if {$::env(MAX_ROUTING_LAYER) ne "M6"} {
    lappend failures "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M6"
}
if {$::env(MIN_ROUTING_LAYER) ni {M1 M2}} {
    lappend failures "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER), not M1 or M2"
}

set top_level [[$tech findLayer M6] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend failures "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}

# ---------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------

# Cells, taps and macros over the core, with 53% at the first synthesis;
# resizing and taps add a few points by placement.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used_area 0.0
set cell_count 0
set slvt_count 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] ne "CORE"} {
        continue
    }
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
    }
}
set utilization [expr {100.0 * $used_area / $core_area}]
puts [format "utilization          %6.1f %%" $utilization]
if {$utilization < 48.0 || $utilization > 60.0} {
    lappend failures [format "utilization %.1f%% outside 48-60%%" $utilization]
}

# ---------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------

set slvt_share [expr {100.0 * $slvt_count / max($cell_count, 1)}]
puts [format "SLVT share           %6.1f %% of %d cells" $slvt_share $cell_count]
if {$slvt_share > 32.0} {
    lappend failures [format "SLVT share %.1f%% above 32%%" $slvt_share]
}

# ---------------------------------------------------------------------
# SRAM edges and orientation
# ---------------------------------------------------------------------

# A fakeram has every pin on the left edge of its master, so R0 and MX face
# west, and MY and R180 face east.
proc pin_side {inst} {
    if {[$inst getOrient] in {R0 MX}} {
        return west
    }
    if {[$inst getOrient] in {MY R180}} {
        return east
    }
    return turned
}

set ray_rams {}
set list_rams {}
foreach macro $macros {
    set master [[$macro getMaster] getName]
    if {$master eq "fakeram_256x128"} {
        lappend ray_rams $macro
    } elseif {$master eq "fakeram7_256x32"} {
        lappend list_rams $macro
    } else {
        lappend failures "unexpected macro [$macro getName] ($master)"
    }
}
if {[llength $ray_rams] != 2 || [llength $list_rams] != 4} {
    lappend failures "expected 2 ray and 4 list SRAMs, found [llength $ray_rams] and [llength $list_rams]"
}

foreach ram $ray_rams {
    set box [$ram getBBox]
    set name [$ram getName]
    set side [pin_side $ram]
    if {[$box xMin] == [$core xMin]} {
        if {$side ne "east"} {
            lappend failures "west ray SRAM $name ([$ram getOrient]) does not face east"
        }
    } elseif {[$box xMax] == [$core xMax]} {
        if {$side ne "west"} {
            lappend failures "east ray SRAM $name ([$ram getOrient]) does not face west"
        }
    } else {
        lappend failures "ray SRAM $name is not flush with the west or east core edge"
    }
}

# Each list SRAM faces a partner across the channel, and the two pairs
# are mirrors of each other about x.
set pairs {}
foreach ram $list_rams {
    if {[pin_side $ram] ne "east"} {
        continue
    }
    set box [$ram getBBox]
    set partner ""
    foreach other $list_rams {
        set other_box [$other getBBox]
        if {[pin_side $other] eq "west" && [$other_box yMin] == [$box yMin] &&
            [$other_box xMin] > [$box xMax]} {
            set partner $other
        }
    }
    if {$partner eq ""} {
        lappend failures "list SRAM [$ram getName] has no partner facing it"
        continue
    }
    set channel [um [expr {[[$partner getBBox] xMin] - [$box xMax]}]]
    puts [format "list pair            %s and %s, channel %.2f um" [$ram getName] [$partner getName] $channel]
    lappend pairs [list [$box yMin] [$ram getOrient] [$partner getOrient]]
}
foreach ram $list_rams {
    if {[pin_side $ram] eq "turned"} {
        lappend failures "list SRAM [$ram getName] is turned ([$ram getOrient])"
    }
}
if {[llength $pairs] == 2} {
    set pairs [lsort -integer -index 0 $pairs]
    lassign [lindex $pairs 0] - lower_left lower_right
    lassign [lindex $pairs 1] - upper_left upper_right
    set flipped [dict create R0 MX MX R0 MY R180 R180 MY]
    if {[dict get $flipped $lower_left] ne $upper_left || [dict get $flipped $lower_right] ne $upper_right} {
        lappend failures "upper list pair ($upper_left $upper_right) is not the lower pair ($lower_left $lower_right) flipped about x"
    }
} else {
    lappend failures "expected two facing list pairs, found [llength $pairs]"
}

# ---------------------------------------------------------------------
# Halos
# ---------------------------------------------------------------------

set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu) - 1}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax]} {
            if {[incr intruders] <= 5} {
                lappend failures "[$inst getName] lies within the halo of [$macro getName]"
            }
        }
    }
}
puts "cells inside halos   $intruders"

# ---------------------------------------------------------------------
# Pin sides and layers
# ---------------------------------------------------------------------

proc expected_side {name} {
    if {$name eq "clk" || $name eq "node_valid"} {
        return south
    }
    if {[regexp {^node_data\[([0-9]+)\]$} $name -> bit]} {
        return [expr {$bit < 224 ? "south" : "north"}]
    }
    return east
}

set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box ""
    set layer ""
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set box $pin_box
            set layer [$pin_box getTechLayer]
        }
    }
    if {$box eq ""} {
        lappend failures "pin $name is not placed"
        incr misplaced
        continue
    }
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } else {
        set side inside
    }
    set want [expected_side $name]
    set direction [$layer getDirection]
    set layer_ok [expr {$side in {north south} ? $direction eq "VERTICAL" : $direction eq "HORIZONTAL"}]
    if {$side ne $want || !$layer_ok || [$layer getRoutingLevel] > $top_level} {
        if {[incr misplaced] <= 10} {
            lappend failures "pin $name on $side edge, layer [$layer getName]; expected $want"
        }
    }

    # Node pin centres within 24 um of the edge's middle, and a track
    if {[string match node_* $name]} {
        set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
        set reach [um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle)}]]
        if {$reach > 24.0 + 0.024} {
            if {[incr misplaced] <= 10} {
                lappend failures "pin $name [format %.2f $reach] um from the middle of its edge, more than 24"
            }
        }
    }
}
puts "misplaced pins       $misplaced"

# ---------------------------------------------------------------------
# Scan flops and chains
# ---------------------------------------------------------------------

set scan_flops {}
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
        if {[incr plain] <= 5} {
            lappend failures "[$inst getName] is a plain $master"
        }
    }
}
puts "scan flops           [llength $scan_flops], plain flops $plain"

# scan_en reaches every SE through buffers only
set scan_nets {}
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    dict set scan_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$cell getName]]} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend frontier [$out getNet]
                }
            }
        }
    }
}

# Net and driver at the source of a net, through repair buffers
proc chain_source_net {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return [list $net $driver]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list NULL ""]
}

proc source_instance {net} {
    return [lindex [chain_source_net $net] 1]
}

set unreached 0
set stitched 0
foreach flop $scan_flops {
    set enable [[$flop findITerm SE] getNet]
    if {$enable eq "NULL" || ![dict exists $scan_nets [$enable getName]]} {
        incr unreached
    }
    if {[source_instance [[$flop findITerm SI] getNet]] ne $flop} {
        incr stitched
    }
}
if {$unreached} {
    lappend failures "$unreached scan flops have SE off the scan_en tree"
}

# Chains run from scan_in[c] to scan_out[c]; until they are stitched each
# SI is held on its own flop's QN. Each chain is walked back from its
# output through SI pins and repair buffers to its own input, and together
# the chains must hold every scan flop once, in lengths at most one apart.
if {$stitched} {
    set visited [dict create]
    set lengths {}
    for {set chain 0} {$chain < 4} {incr chain} {
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set length 0
        set reached 0
        while {$length <= [llength $scan_flops]} {
            lassign [chain_source_net $net] net driver
            if {$driver eq ""} {
                if {$net ne "NULL"} {
                    foreach port [$net getBTerms] {
                        if {[$port getName] eq "scan_in\[$chain\]"} {
                            set reached 1
                        }
                    }
                }
                break
            }
            if {![string match SDFH* [[$driver getMaster] getName]]} {
                break
            }
            if {[dict exists $visited [$driver getName]]} {
                lappend failures "chain $chain passes [$driver getName] twice"
                break
            }
            dict set visited [$driver getName] 1
            incr length
            set net [[$driver findITerm SI] getNet]
        }
        if {!$reached} {
            lappend failures "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
        }
        lappend lengths $length
    }
    puts "scan chains          [join $lengths {, }] flops"
    if {[dict size $visited] != [llength $scan_flops]} {
        lappend failures "chains hold [dict size $visited] of [llength $scan_flops] scan flops"
    }
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        lappend failures "chain lengths [join $lengths {, }] are not balanced"
    }
} else {
    lappend failures "scan chains are not stitched"
}

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------

foreach failure $failures {
    puts "FLOORPLAN FAIL $failure"
}
if {[llength $failures]} {
    utl::error FLW 931 "[llength $failures] floorplan or scan check(s) failed"
}
puts "FLOORPLAN PASS rte_part"
