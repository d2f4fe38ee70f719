# =====================================================================
# eco.tcl
# Clock balance and input hold ECO on the routed partition
# =====================================================================

# The edits are chosen on the routed database with its extraction. The
# edited placement is then routed again from the start by the flow's own
# global and detailed route (FLOW_VARIANT eco), since the router's
# incremental run on the edited routed database failed
# (runs/part-eco-2.rst). The stage writes the variant's 4_cts.odb and
# 4_cts.sdc to ECO_RESULTS.

set eco_database 5_route.odb
source [file join [file dirname [info script]] eco_load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------

# Each corner reads the same extraction, as sign-off does. The nets that
# the ECO changes keep placement estimates until they are routed.
proc extracted_timing {name} {
    set spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_timing $spef
}

proc read_timing {spef} {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }

    # The port budgets count from the mean arrival of the tree as it now stands
    set ::clock_tree_built 1
    read_sdc $::env(PART_SDC)
    set_propagated_clock [all_clocks]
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

# Every signal wire and guide goes, so that the flow routes the edited
# placement from the start
proc strip_routing {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
        $net clearGuides
    }
    utl::info FLW 953 "$count routed nets stripped of their wires"
}

# Cells that are not in the list or have another master than in it
proc changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            dict set changed $name 1
        }
    }
    return $changed
}

proc cell_list {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    return $cells
}

# ---------------------------------------------------------------------
# Routed database as built
# ---------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extracted_timing route
set limit [expr {0.05 * [get_property [get_clocks clk] period]}]
report_slack route
port_skew_misses $limit

remove_fillers
set before [cell_list]

# The resizer's edits below crashed (signal 11) without an incremental
# global route open; the route that it keeps is discarded with every
# other wire at the end
global_route -start_incremental

# ---------------------------------------------------------------------
# Late branches
# ---------------------------------------------------------------------

# The branches that hold the latest port registers at SS, and their
# parents, take the next larger buffer
set resized {
    clkbuf_2_0_0_clk_regs   BUFx8_ASAP7_75t_L   BUFx16f_ASAP7_75t_L
    clkbuf_2_3_0_clk_regs   BUFx8_ASAP7_75t_L   BUFx16f_ASAP7_75t_L
    clkbuf_5_7_0_clk_regs   BUFx8_ASAP7_75t_L   BUFx12f_ASAP7_75t_L
    clkbuf_5_24_0_clk_regs  BUFx8_ASAP7_75t_L   BUFx12f_ASAP7_75t_L
    clkbuf_5_25_0_clk_regs  BUFx8_ASAP7_75t_L   BUFx12f_ASAP7_75t_L
}
set count 0
foreach {name old new} $resized {
    set inst [$block findInst $name]
    stop_unless {$inst ne "NULL" && [[$inst getMaster] getName] eq $old} 956 "$name is not a $old of the clock tree"
    replace_cell $name $new
    incr count
}
utl::info FLW 957 "$count clock branch buffers resized"

# The latest branch hung at the end of 40 um of its parent's wire. Its
# buffer moves up that wire, to drive the rest of it itself.
set moved [$block findInst clkbuf_5_24_0_clk_regs]
$moved setLocation [expr {101 * $dbu}] [expr {104 * $dbu}]
utl::info FLW 965 "[$moved getName] moved to (101, 104)"

# ---------------------------------------------------------------------
# Setup and hold repair
# ---------------------------------------------------------------------

set changed [changed_cells $before]
stop_unless {[dict size $changed] == 5} 966 "expected 5 resized clock cells, found [dict size $changed]"
read_timing $::env(RESULTS_DIR)/5_4_eco_route.spef
report_slack clock
port_skew_misses $limit

# Registers that moved to the mean lose the setup that their lateness
# gave the input paths into them, and the inputs need hold at FF with
# the margin that sign-off's own extraction leaves
repair_timing -setup -setup_margin 5 -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 15 -setup_margin 5 -verbose

set changed [changed_cells $before]
dict set changed [$moved getName] 1
utl::info FLW 959 "[dict size $changed] cells added or resized, clock cells included"
stop_unless {[dict size $changed] > 5 && [dict size $changed] < 3000} 960 \
    "the ECO changed [dict size $changed] cells, expected 6 to 3000"
legalize_changes $changed

# The edited placement, without wires, as the variant's clock tree stage.
# Its SDC holds the input and output budgets as they stand on the edited
# tree.
global_route -end_incremental
strip_routing
file mkdir $::env(ECO_RESULTS)
write_sdc -no_timestamp $::env(ECO_RESULTS)/4_cts.sdc
write_db $::env(ECO_RESULTS)/4_cts.odb
