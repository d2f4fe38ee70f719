# =====================================================================
# fix.tcl
# Setup and supply-drop mends on the routed partition
# =====================================================================
# Between the ECO stage, which repairs hold, and the threshold-voltage
# stage, which swaps flavours, two kinds of miss need a moved pin or cell:
# - setup at SS into a pin at the end of a chain of hold buffers that the
#   chain's other loads need at FF: the pin is moved to an earlier net of
#   the chain, as far as its own hold at FF allows (after partition ECO 4
#   no swap mended three node_data endpoints of u_ray_issue, whose hold
#   at FF had 47 ps to spare, runs/part-eco-4.rst);
# - the static drop at an SRAM clock buffer that stands at the far end
#   of a rail from the rail's nearest via stack: the buffer moves beside
#   the stack (partition sign-off 8: 1.058% at sram_clock_buffer_0,
#   4.7 um from the stack; the other two, 2.1 and 2.8 um from theirs,
#   read 0.39% and 0.37%).
# The changed nets are routed again among the kept wires. The stage runs
# in separate sessions, chosen by FIX_STEP, since extraction rewrites the
# wires of its session's database:
#   timing  extracts 5_4_eco.odb
#   repair  reads 5_4_eco.odb afresh with that extraction, mends and
#           routes the changed nets
#   check   extracts the result, stops on a hold miss at either corner,
#           and names it 5_4_fix.odb
# Timing is in functional mode, as sign-off's slack check reads it, with
# sign-off's input hold budget of 0 (flow/part/eco_load.tcl). Times in ps.
set setup_target 6.0
set hold_margin   8.0
# A buffer this far from its rail's nearest via stack is moved (um)
set via_reach 3.0

set unchecked 5_4_fix_unchecked.odb
set before_spef $::env(RESULTS_DIR)/5_4_fix_before.spef
if {$::env(FIX_STEP) eq "check"} {
    set eco_database $unchecked
} else {
    set eco_database 5_4_eco.odb
}
set ::env(SIGNOFF_MODE) func
source [file join [file dirname [info script]] eco_load.tcl]

set ::fix_dir [file dirname [info script]]
proc read_timing {spef} {
    estimate_parasitics -placement
    read_eco_constraints
    read_sdc [file join $::fix_dir rte_part_func.sdc]
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc report_slack {name} {
    foreach corner $::env(CORNERS) {
        utl::info FLW 990 [format "%s %s: worst setup slack %.1f, worst hold slack %.1f" $name $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
}

# ---------------------------------------------------------------------
# Timing and check sessions
# ---------------------------------------------------------------------

if {$::env(FIX_STEP) ne "repair"} {
    if {$::env(FIX_STEP) eq "check"} {
        set spef $::env(RESULTS_DIR)/5_4_fix.spef
    } else {
        set spef $before_spef
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_timing $spef
    report_slack $::env(FIX_STEP)
    if {$::env(FIX_STEP) eq "check"} {
        foreach corner $::env(CORNERS) {
            set hold [sta::worst_slack -corner $corner -min]
            stop_unless {$hold >= 0} 991 "hold slack $hold at $corner after the fix stage"
        }
        file rename -force $::env(RESULTS_DIR)/$unchecked $::env(RESULTS_DIR)/5_4_fix.odb
    }
    exit
}

# ---------------------------------------------------------------------
# Procedures of the repair session
# ---------------------------------------------------------------------

proc db_iterm {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    return [$inst findITerm [get_property [$pin port] name]]
}

# Arrivals in the session's time unit (ps), the worst over the corners
proc pin_arrival {pin kind} {
    set rise [get_property $pin arrival_${kind}_rise]
    set fall [get_property $pin arrival_${kind}_fall]
    if {$kind eq "max"} {
        return [expr {max($rise, $fall)}]
    }
    return [expr {min($rise, $fall)}]
}

# Setup endpoints at SS below the target whose worst path reaches a gate
# through a chain of buffers: the gate's pin takes the latest earlier net
# of the chain whose gain at SS meets the target, or the earliest that
# keeps the path's own hold at FF above the margin
proc retap_chains {setup_target hold_margin} {
    set moved {}
    # A later query frees the path ends of an earlier one: each endpoint
    # is queried again
    set endpoints [lmap path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_target \
                                      -group_path_count 1000 -endpoint_path_count 1] {
        get_full_name [$path_end pin]
    }]
    foreach name $endpoints {
        set endpoint [get_pins $name]
        set path_end [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint \
                                  -endpoint_path_count 1] 0]
        set slack [sta::time_sta_ui [$path_end slack]]
        # The path's data pins, back from the endpoint to the launching
        # register's output or the input port, which stay out with the
        # clock network before them
        set data {}
        foreach pin [[$path_end path] pins] {
            if {[$pin is_top_level_port]} {
                break
            }
            if {[get_full_name $pin] ne $name
                && [regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [get_property [$pin instance] ref_name]]} {
                break
            }
            lappend data $pin
        }
        # From the start: the buffers form the chain, up to the first
        # input pin of another cell
        set forward [lreverse $data]
        set gate_pin ""
        set chain {}
        foreach pin $forward {
            set is_buffer [string match BUF* [get_property [$pin instance] ref_name]]
            set is_input [expr {[get_property $pin direction] eq "input"}]
            if {$is_buffer} {
                if {!$is_input} {
                    set chain [linsert $chain 0 $pin]
                }
                continue
            }
            if {$is_input} {
                set gate_pin $pin
                break
            }
            set chain {}
        }
        if {$gate_pin eq "" || [llength $chain] < 2} {
            utl::info FLW 992 [format "%s: setup %.1f, no buffer chain to shorten" \
                [get_full_name $endpoint] $slack]
            continue
        }
        set hold_paths [find_timing_paths -path_delay min -corner fast -through $gate_pin \
                            -to $endpoint -endpoint_path_count 1]
        if {[llength $hold_paths] == 0} {
            utl::warn FLW 988 "[get_full_name $endpoint]: no hold path through [get_full_name $gate_pin], left"
            continue
        }
        set hold [sta::time_sta_ui [[lindex $hold_paths 0] slack]]
        set gate_max [pin_arrival $gate_pin max]
        set gate_min [pin_arrival $gate_pin min]
        # The chain's buffer outputs run from the gate's driver backward
        set choice ""
        foreach out [lrange $chain 1 end] {
            set gain [expr {$gate_max - [pin_arrival $out max]}]
            set loss [expr {$gate_min - [pin_arrival $out min]}]
            if {$hold - $loss < $hold_margin} {
                break
            }
            set choice [list $out $gain $loss]
            if {$slack + $gain >= $setup_target} {
                break
            }
        }
        if {$choice eq ""} {
            utl::info FLW 993 [format "%s: setup %.1f, hold %.1f at FF leaves no buffer to skip" \
                [get_full_name $endpoint] $slack $hold]
            continue
        }
        lassign $choice out gain loss
        set iterm [db_iterm $gate_pin]
        set old_net [$iterm getNet]
        set new_net [[db_iterm $out] getNet]
        $iterm disconnect
        $iterm connect $new_net
        lappend moved [$old_net getName] [$new_net getName]
        utl::info FLW 994 [format "%s: setup %.1f, hold %.1f at FF; %s from %s to %s, about %+.1f ps at SS and %+.1f at FF" \
            [get_full_name $endpoint] $slack $hold [get_full_name $gate_pin] [$old_net getName] \
            [$new_net getName] $gain [expr {-$loss}]]
    }
    return $moved
}

# x of the via stacks that join a rail of the net at height y to M3
proc rail_via_xs {net_name y} {
    set xs {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box yMin] > $y || [$box yMax] < $y} {
                continue
            }
            set via [$box getBlockVia]
            if {$via ne "NULL" && [string match VIA23* [$via getName]]} {
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    return $xs
}

# SRAM clock buffers (flow/part/cts_post.tcl) further than the reach from
# their supply rail's nearest via stack move beside it
proc move_sram_buffers {via_reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved {}
    foreach inst [$block getInsts] {
        if {![string match sram_clock_buffer_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        set rail_y [lindex [lsort -integer -decreasing [list [$box yMin] [$box yMax]]] \
            [expr {[$inst getOrient] eq "MX" ? 1 : 0}]]
        set nearest ""
        foreach x [rail_via_xs VDD $rail_y] {
            if {$nearest eq "" || abs($x - $center) < abs($nearest - $center)} {
                set nearest $x
            }
        }
        if {$nearest eq ""} {
            utl::warn FLW 995 "[$inst getName]: no via stack on its VDD rail at y [expr {$rail_y / double($dbu)}]"
            continue
        }
        set distance [expr {abs($nearest - $center) / double($dbu)}]
        if {$distance <= $via_reach} {
            utl::info FLW 996 [format "%s: %.2f um from its rail's via stack, left" [$inst getName] $distance]
            continue
        }
        set width [expr {[$box xMax] - [$box xMin]}]
        $inst setLocation [expr {$nearest - $width / 2}] [$box yMin]
        dict set moved [$inst getName] $distance
    }
    return $moved
}

proc inst_nets {names} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [$net getName]
            }
        }
    }
    return $nets
}

# Only the moved cells may move in legalization
proc legalize_only {names} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $names [$inst getName]] >= 0 || [$inst getPlacementStatus] ne "PLACED"} {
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

proc destroy_wires {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name [lsort -unique $names] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------

read_timing $before_spef
report_slack eco

remove_fillers
source [file join $::fix_dir grt_m6.tcl]
global_route -start_incremental
read_timing $before_spef

set nets [retap_chains $setup_target $hold_margin]
set buffers [move_sram_buffers $via_reach]
if {[dict size $buffers] > 0} {
    legalize_only [dict keys $buffers]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    dict for {name distance} $buffers {
        set box [[[ord::get_db_block] findInst $name] getBBox]
        utl::info FLW 997 [format "%s: %.2f um from its rail's via stack, moved to %.3f %.3f" \
            $name $distance [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
    lappend nets {*}[inst_nets [dict keys $buffers]]
}
global_route -end_incremental
utl::info FLW 998 "[destroy_wires $nets] wires removed from [llength [lsort -unique $nets]] changed nets"

# The router can stop on a pin without access point (DRT-1231) on a net
# that kept its wire; that net loses its wire too and the route starts
# again
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_4_fix_drc.rpt
for {set attempt 1} {$attempt <= 8} {incr attempt} {
    file delete $report
    if {![catch {tee -variable output [list detailed_route -output_drc $report -verbose 1 \
                     -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]} message]} {
        break
    }
    if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
        error $message
    }
    set slash [string last / $pin]
    set net [[[$block findInst [string range $pin 0 [expr {$slash - 1}]]] \
                  findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    utl::warn FLW 987 "route stopped at $pin without access point, net [$net getName] loses its wire"
    destroy_wires [list [$net getName]]
}
stop_unless {$attempt <= 8} 986 "detailed route stopped eight times on pins without access point"
set violations 0
if {[file exists $report]} {
    set stream [open $report]
    set violations [regexp -all {violation type} [read $stream]]
    close $stream
}
utl::info FLW 999 "$violations routing violations, [check_antennas] nets over the antenna ratio"
stop_unless {$violations == 0} 989 "$violations routing violations after the fix route"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/$unchecked
