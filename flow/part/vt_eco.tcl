# =====================================================================
# vt_eco.tcl
# Threshold-voltage ECO on the routed partition, without new routing
# =====================================================================

# Reads the fix stage's routed and filled database, extracts it, and
# swaps cells on failing setup paths at SS to a faster flavour of the same
# cell (R to L, L to SL). The flavours of an ASAP7 cell share their
# outline and pins, so the wires stay as routed. A swap is kept only if
# the endpoint's setup slack rises, the worst setup slack does not fall
# and hold at FF stays at or above its margin. Every endpoint below the
# setup target is worked on: this stage's timing, with both corners
# loaded, read setup 9.8 ps better than sign-off on the route of
# partition ECO 3 (-7.0 against -16.8 ps), so the target leaves that
# much and more.
#
# Extraction re-encodes the routed wires in the database, and a database
# written after it lost shapes of the router's (11 wires of the database
# were missing from the GDS in sign-off's gds/wires, partition ECO 3).
# The stage therefore runs twice: the first session times, chooses the
# swaps and writes them to 5_5_vt_swaps.txt, and the SDC to 5_5_vt.sdc;
# the second (VT_APPLY=1) reads the routed database afresh, makes the
# swaps and writes 5_5_vt.odb.

# Setup target at SS and hold margin at FF, in ps; VT_SETUP_TARGET and
# VT_HOLD_MARGIN override them, to see the stage's checks fail
set setup_target 15.0
set hold_margin 5.0
if {[info exists ::env(VT_SETUP_TARGET)]} {
    set setup_target $::env(VT_SETUP_TARGET)
}
if {[info exists ::env(VT_HOLD_MARGIN)]} {
    set hold_margin $::env(VT_HOLD_MARGIN)
}

set eco_database 5_4_fix.odb
source [file join [file dirname [info script]] eco_load.tcl]

set swaps_file $::env(RESULTS_DIR)/5_5_vt_swaps.txt

# ---------------------------------------------------------------------
# Second session: the chosen swaps on the routed database as read
# ---------------------------------------------------------------------

if {[info exists ::env(VT_APPLY)]} {
    set stream [open $swaps_file]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    set applied 0
    foreach line $lines {
        if {$line eq ""} {
            continue
        }
        lassign $line name old new
        set inst [[ord::get_db_block] findInst $name]
        stop_unless {$inst ne "NULL" && [[$inst getMaster] getName] eq $old} 977 \
            "$name is not a $old in the routed database"
        replace_cell $name $new
        incr applied
    }
    utl::info FLW 978 "$applied swaps applied to the routed database"
    write_db $::env(RESULTS_DIR)/5_5_vt.odb
    exit
}

# ---------------------------------------------------------------------
# First session: timing and the choice of swaps
# ---------------------------------------------------------------------

# Each corner reads the same extraction, as in the ECO stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_5_vt_eco.spef
write_spef $spef
estimate_parasitics -placement
read_eco_constraints
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

# Worst setup at SS and hold at FF, in ps
proc slack_figures {} {
    return [list [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
}

proc report_figures {name target} {
    lassign [slack_figures] setup hold
    set failing [llength [find_timing_paths -corner slow -path_delay max -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
    set short [llength [find_timing_paths -corner slow -path_delay max -slack_max $target \
        -group_path_count 100000 -endpoint_path_count 1]]
    utl::info FLW 970 [format "%s: setup at SS %.1f ps (%d endpoints below 0, %d below %.0f), hold at FF %.1f ps" \
        $name $setup $failing $short $target $hold]
}

# The next faster flavour of a master, or "" if it has none
proc faster_master {name} {
    if {[regexp {^(.*_ASAP7_75t_)R$} $name -> base]} {
        set faster ${base}L
    } elseif {[regexp {^(.*_ASAP7_75t_)L$} $name -> base]} {
        set faster ${base}SL
    } else {
        return ""
    }
    if {[[ord::get_db] findMaster $faster] eq "NULL"} {
        return ""
    }
    return $faster
}

# Data-path cells of a path, then its capturing register; the launching
# register, the clock tree and the ports are left out
proc path_cells {path_end} {
    set cells {}
    set path [$path_end path]
    foreach pin [$path pins] {
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [$pin instance]
        if {[$pin is_driver] == 0} {
            continue
        }
        set db_inst [sta::sta_to_db_inst $inst]
        if {[[$db_inst getMaster] isBlock] || [[$db_inst getMaster] isSequential]} {
            continue
        }
        set on_clock 0
        foreach iterm [$db_inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set on_clock 1
            }
        }
        if {$on_clock || [string match ICG* [[$db_inst getMaster] getName]]} {
            continue
        }
        lappend cells $db_inst
    }
    # Last the capturing register, whose faster flavour has a shorter
    # setup time
    set capture [sta::sta_to_db_inst [[$path_end pin] instance]]
    if {[[$capture getMaster] isSequential] && ![[$capture getMaster] isBlock]} {
        lappend cells $capture
    }
    return $cells
}

report_figures before $setup_target
lassign [slack_figures] setup_before hold_before
set hold_margin [expr {min($hold_margin, $hold_before)}]

set swapped {}
set tried {}
set given_up {}
for {set round 0} {$round < 1000} {incr round} {
    # The worst endpoint below the target that a swap may still help
    set path_end ""
    foreach candidate [find_timing_paths -corner slow -path_delay max -slack_max $setup_target \
                           -group_path_count [expr {[dict size $given_up] + 1}] -endpoint_path_count 1] {
        if {![dict exists $given_up [get_full_name [$candidate pin]]]} {
            set path_end $candidate
            break
        }
    }
    if {$path_end eq ""} {
        break
    }
    set endpoint [get_full_name [$path_end pin]]
    set slack [$path_end slack]
    set improved 0
    foreach inst [path_cells $path_end] {
        set name [$inst getName]
        if {[dict exists $tried $name]} {
            continue
        }
        set old [[$inst getMaster] getName]
        set new [faster_master $old]
        if {$new eq ""} {
            dict set tried $name 1
            continue
        }
        set worst_before [sta::worst_slack -corner slow -max]
        replace_cell $name $new
        set after [sta::worst_slack -corner slow -max]
        set end_slack [[lindex [find_timing_paths -corner slow -path_delay max \
            -to [get_pins $endpoint] -endpoint_path_count 1] 0] slack]
        set hold [sta::worst_slack -corner fast -min]
        if {$end_slack > $slack && $hold >= $hold_margin && $after >= $worst_before} {
            if {[dict exists $swapped $name]} {
                dict set swapped $name [list [lindex [dict get $swapped $name] 0] $new]
            } else {
                dict set swapped $name [list $old $new]
            }
            set improved 1
            break
        }
        replace_cell $name $old
        dict set tried $name 1
    }
    if {!$improved} {
        utl::info FLW 971 [format "no faster flavour helps %s (%.1f ps)" $endpoint [expr {$slack * 1e12}]]
        dict set given_up $endpoint 1
    }
}
utl::info FLW 976 "[dict size $given_up] endpoints below the target that no swap helped"


utl::info FLW 972 "[dict size $swapped] cells swapped to a faster flavour"
dict for {name masters} $swapped {
    utl::info FLW 973 "$name [lindex $masters 0] -> [lindex $masters 1]"
}
report_figures after $setup_target
lassign [slack_figures] setup_after hold_after
stop_unless {$setup_after >= $setup_before} 974 "setup at SS fell from $setup_before to $setup_after"
stop_unless {$hold_after >= 0} 975 "hold at FF is $hold_after after the swaps"

set stream [open $swaps_file w]
dict for {name masters} $swapped {
    puts $stream [list $name {*}$masters]
}
close $stream
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_vt.sdc
