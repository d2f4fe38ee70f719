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

set sram_groups {}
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
    dict lappend sram_groups [$best_net getName] $clock_pin
    utl::info FLW 934 "[[$clock_pin getInst] getName] clock from [$best_net getName], [expr {$best_distance / double($dbu)}] um from the nearest leaf's sink"
}

# ---------------------------------------------------------------------
# One buffer for the SRAM clock pins of each tree net
# ---------------------------------------------------------------------

# Hung straight on a net two levels up, the SRAM pins loaded it with up to
# 80 fF and made its whole branch late: partition route 3's port registers
# under that branch arrived up to 95 ps after the mean at SS. A buffer
# between each net and its SRAM pins keeps that load off the tree.
set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
dict for {net_name pins} $sram_groups {
    set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
    set sram_net [odb::dbNet_create $block sram_clock_net_$index]
    $sram_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach clock_pin $pins {
        $clock_pin connect $sram_net
        incr sum_x [[$clock_pin getBBox] xMin]
        incr sum_y [[$clock_pin getBBox] yMin]
    }
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm Y] connect $sram_net
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect
utl::info FLW 935 "$index SRAM clock buffers for [llength $sram_clock_pins] SRAM clock pins"

# ---------------------------------------------------------------------
# Repair against the constraints read again
# ---------------------------------------------------------------------

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Port registers toward the mean arrival
# ---------------------------------------------------------------------

# Sign-off holds the port registers within 50 ps of the mean arrival.
# The tree is left 35 ps inside that, since routing moves it: the branch
# that holds the latest port register takes the next larger buffer, or
# its parent does once the branch has the largest, until none is late.
proc port_registers {} {
    set inputs [lmap port [all_inputs -no_clocks] {
        if {[get_name $port] eq "scan_en"} continue
        set port
    }]
    set registers {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        dict set registers [get_full_name [$pin instance]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {![$pin is_top_level_port]} {
            dict set registers [get_full_name [$pin instance]] 1
        }
    }
    return [dict keys $registers]
}

# Offsets from the mean arrival of every register, at SS
proc port_offsets {registers} {
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set times {}
    dict for {pin corners} $latencies {
        dict set times [get_full_name [$pin instance]] [sta::time_sta_ui [dict get $corners slow]]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set offsets {}
    foreach name $registers {
        if {[dict exists $times $name]} {
            dict set offsets $name [expr {[dict get $times $name] - $mean}]
        }
    }
    return $offsets
}

set buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set registers [port_registers]
for {set round 0} {$round < 40} {incr round} {
    set offsets [port_offsets $registers]
    set latest ""
    set worst -1e9
    dict for {name offset} $offsets {
        if {$offset > $worst} {
            set worst $offset
            set latest $name
        }
    }
    utl::info FLW 936 [format "round %d: %d port registers, latest %s %+.1f ps from the mean" \
        $round [dict size $offsets] $latest $worst]
    if {$worst <= 35.0} {
        break
    }
    set net [[[$block findInst $latest] findITerm CLK] getNet]
    set resized 0
    while {!$resized && $net ne $root} {
        set driver [net_driver_inst $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set size [lsearch $buffer_sizes [[$driver getMaster] getName]]
        if {$size >= 0 && $size < [llength $buffer_sizes] - 1} {
            replace_cell [$driver getName] [lindex $buffer_sizes [expr {$size + 1}]]
            utl::info FLW 937 "[$driver getName] to [lindex $buffer_sizes [expr {$size + 1}]]"
            set resized 1
        }
        set net [[$driver findITerm A] getNet]
    }
    if {!$resized} {
        utl::warn FLW 938 "no buffer left to enlarge above $latest"
        break
    }
    estimate_parasitics -placement
}

repair_timing_helper -repair_tns 100
detailed_placement
check_placement -verbose
