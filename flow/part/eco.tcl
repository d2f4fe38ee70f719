# =====================================================================
# eco.tcl
# Incremental timing repair of the routed partition
# =====================================================================

# Extraction rewrites every wire of the session's database and drops the
# router's patch shapes (runs/part-eco-3.rst, section 6). The stage
# therefore runs in separate sessions, chosen by ECO_STEP:
#   timing  extracts 5_route.odb and reports its slack and port skew
#   repair  reads 5_route.odb afresh with that extraction, repairs what
#           misses and routes every signal net again, or passes the
#           database through
#   check   extracts the result, stops on a hold miss, and names it
#           5_4_eco.odb

# Margins in ps
set hold_margin  5.0
set setup_margin 5.0

set unchecked 5_4_eco_unchecked.odb
set before_spef $::env(RESULTS_DIR)/5_4_eco_route.spef

if {$::env(ECO_STEP) eq "check"} {
    set eco_database $unchecked
} else {
    set eco_database 5_route.odb
}
source [file join [file dirname [info script]] eco_load.tcl]

# ---------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------

# Each corner reads the same extraction, as sign-off does. The nets that
# the ECO adds keep placement estimates until they are routed.
proc read_timing {spef} {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }

    # The port budgets count from the mean arrival of the tree as it stands
    read_eco_constraints
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Port registers further than the limit from the mean arrival, at each corner
proc port_skew_misses {limit} {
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

    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set misses 0
    foreach corner $::env(CORNERS) {
        set times {}
        dict for {pin corners} $latencies {
            dict set times $pin [dict get $corners $corner]
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
        set over 0
        set worst 0.0
        dict for {pin time} $times {
            if {![dict exists $registers [get_full_name [$pin instance]]]} {
                continue
            }
            set offset [expr {[sta::time_sta_ui $time] - [sta::time_sta_ui $mean]}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
            if {abs($offset) > $limit} {
                incr over
            }
        }
        utl::info FLW 951 [format "%s: mean clock arrival %.1f, port registers %d, worst %+.1f from the mean, %d over %.0f" \
            $corner [sta::time_sta_ui $mean] [dict size $registers] $worst $over $limit]
        incr misses $over
    }
    return $misses
}

proc report_slack {name} {
    foreach corner $::env(CORNERS) {
        utl::info FLW 952 [format "%s %s: worst setup slack %.1f, worst hold slack %.1f" $name $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
}

# Master, place and pin nets of every cell
proc cell_list {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient] $pins]
    }
    return $cells
}

# New and resized cells
proc changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]
            || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            dict set changed $name 1
        }
    }
    return $changed
}

# Unchanged cells are locked, so that only new and resized cells move
proc legalize_changes {changed} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    set_placement_padding -global -left $pad -right $pad
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Signal nets on every new, resized or moved cell, the old and new net
# of every pin connected otherwise, and the nets that a removed cell left
proc touched_nets {before} {
    set after [cell_list]
    set nets {}
    dict for {name cell} $after {
        if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $cell 0 2]} {
            foreach {pin net} [lindex $cell 3] {
                dict set nets $net 1
            }
            continue
        }
        set old_pins [lindex [dict get $before $name] 3]
        set new_pins [lindex $cell 3]
        if {$old_pins eq $new_pins} {
            continue
        }
        foreach pins [list $old_pins $new_pins] other [list $new_pins $old_pins] {
            foreach {pin net} $pins {
                if {![dict exists $other $pin] || [dict get $other $pin] ne $net} {
                    dict set nets $net 1
                }
            }
        }
    }
    dict for {name cell} $before {
        if {![dict exists $after $name]} {
            foreach {pin net} [lindex $cell 3] {
                dict set nets $net 1
            }
        }
    }

    set block [ord::get_db_block]
    return [lmap net [dict keys $nets] {
        if {[$block findNet $net] eq "NULL"} continue
        set net
    }]
}

proc destroy_wires {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# The router routes the nets without a wire. It can stop on a pin
# without access point (DRT-1231); that pin's net then loses its wire too
# and the route starts again.
proc route_changes {} {
    set block [ord::get_db_block]
    set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    set arguments [list -output_drc $report -verbose 1 \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        file delete $report
        if {![catch {tee -variable output [list detailed_route {*}$arguments]} message]} {
            break
        }
        if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
            error $message
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            set net [[$block findBTerm [string range $pin [expr {$slash + 1}] end]] getNet]
        } else {
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        }
        utl::warn FLW 967 "route stopped at $pin without access point, net [$net getName] loses its wire"
        destroy_wires [list [$net getName]]
    }
    stop_unless {$attempt <= 5} 968 "detailed route stopped five times on pins without access point"

    set violations 0
    if {[file exists $report]} {
        set stream [open $report]
        set violations [regexp -all {violation type} [read $stream]]
        close $stream
    }
    return $violations
}

# Hold endpoints at FF that the resizer leaves below the margin (RSZ-0064)
# get a buffer at the load pin, one a round: the slowest flavour of
# BUFx2 whose delay at SS (about 30, 23 and 18 ps for R, L and SL) the
# endpoint's setup still has room for
proc hold_buffers {margin setup_margin} {
    set flavours {BUFx2_ASAP7_75t_R 30.0 BUFx2_ASAP7_75t_L 23.0 BUFx2_ASAP7_75t_SL 18.0}
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inserted 0
    for {set round 1} {$round <= 6} {incr round} {
        set misses {}
        foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                              -group_path_count 10000 -endpoint_path_count 1] {
            lappend misses [get_full_name [$path_end pin]]
        }
        set count 0
        foreach name $misses {
            set pin [get_pins $name]
            set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -corner slow \
                -to $pin -endpoint_path_count 1] 0] slack]]
            set master ""
            foreach {flavour delay} $flavours {
                if {$setup >= $setup_margin + $delay} {
                    set master $flavour
                    break
                }
            }
            if {$master eq ""} {
                utl::warn FLW 979 [format "%s: setup %.1f ps at SS leaves no room for a hold buffer" $name $setup]
                continue
            }
            set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
            insert_buffer -buffer_cell $master -load_pins $pin \
                -buffer_name eco_hold_${round}_$count -net_name eco_hold_net_${round}_$count \
                -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
            incr count
        }
        utl::info FLW 980 "round $round: [llength $misses] hold endpoints at FF below $margin ps, $count buffers"
        incr inserted $count
        if {$count == 0} {
            break
        }
    }
    return $inserted
}

# ---------------------------------------------------------------------
# Timing of a routed database
# ---------------------------------------------------------------------

if {$::env(ECO_STEP) ne "repair"} {
    if {$::env(ECO_STEP) eq "check"} {
        set spef $::env(RESULTS_DIR)/5_4_eco.spef
    } else {
        set spef $before_spef
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_timing $spef
    report_slack $::env(ECO_STEP)
    port_skew_misses [expr {0.05 * [get_property [get_clocks clk] period]}]

    if {$::env(ECO_STEP) eq "check"} {
        foreach corner $::env(CORNERS) {
            set hold [sta::worst_slack -corner $corner -min]
            stop_unless {$hold >= 0} 962 "hold slack $hold at $corner after the ECO"
        }
        file rename -force $::env(RESULTS_DIR)/$unchecked $::env(RESULTS_DIR)/5_4_eco.odb
    }
    exit
}

# ---------------------------------------------------------------------
# Misses on the routed database
# ---------------------------------------------------------------------

read_timing $before_spef
report_slack route

set hold [sta::worst_slack -min]
set setup [sta::worst_slack -max]
if {$hold >= $hold_margin && $setup >= $setup_margin} {
    utl::info FLW 958 [format "setup %.1f and hold %.1f within margins, database passed through" $setup $hold]
    file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/$unchecked
    exit
}

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------

remove_fillers
set before [cell_list]

# The resizer repairs hold only, inside an incremental global route with
# the M6 window: without any global route its first resize crashed in the
# router's database callback (signal 11 in addDirtyNet), and its setup
# moves stopped with RSZ-0074 on partition route 5 (no route tree for the
# net of a tree-stage hold buffer) in nine variants. The threshold-voltage
# stage that follows repairs setup by same-footprint swaps.
source [file join [file dirname [info script]] grt_m6.tcl]
global_route -start_incremental
read_timing $before_spef

repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
hold_buffers $hold_margin $setup_margin
report_slack repair

set changed [changed_cells $before]
utl::info FLW 959 "[dict size $changed] cells added or resized"
legalize_changes $changed

# Every signal net then loses its wire, and a global route from the start
# gives each its guides. On partition route 5, routing only the changed
# nets among the kept wires stopped three times on pins without access
# point and ended its 64 iterations with 1,102 violations (metal spacing
# on M2 beside gated clock nets).
global_route -end_incremental
set nets [touched_nets $before]
utl::info FLW 953 "[llength $nets] nets on new, resized, moved or reconnected cells"
set signal_nets [lmap net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    $net getName
}]
utl::info FLW 981 "[destroy_wires $signal_nets] signal wires removed"
global_route

# ---------------------------------------------------------------------
# Route and fill
# ---------------------------------------------------------------------

set violations [route_changes]
if {[check_antennas] > 0} {
    repair_antennas
    set violations [route_changes]
}
utl::info FLW 964 "$violations routing violations, [check_antennas] nets over the antenna ratio"
stop_unless {$violations == 0} 963 "$violations routing violations after the ECO route"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/$unchecked
