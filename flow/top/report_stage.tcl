# =====================================================================
# report_stage.tcl
# Slack, cells and flavours of one top stage
# =====================================================================

# Run from the project's root after a flow stage, with TOP_STAGE one of
# 3_place, 4_cts, 5_route or 6_final. TOP_RESULTS and PART_LIBS (the
# top's copies of the partition's timing views) may point at another run.

set stage $::env(TOP_STAGE)
set results build/top/results/asap7/rte_top/base
if {[info exists ::env(TOP_RESULTS)]} {
    set results $::env(TOP_RESULTS)
}
set part_libs build/top/views
if {[info exists ::env(PART_LIBS)]} {
    set part_libs $::env(PART_LIBS)
}
set platform /opt/orfs/flow/platforms/asap7

# ---------------------------------------------------------------------
# Design at the slow and fast corners
# ---------------------------------------------------------------------

define_corners slow fast
foreach {corner process sensor} {slow SS ss fast FF ff} {
    foreach vt {L R SL} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach file [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*] {
                if {![string match *250407* $file]} {
                    read_liberty -corner $corner $file
                }
            }
        }
    }
    read_liberty -corner $corner $part_libs/rte_part_${corner}.lib
    read_liberty -corner $corner views/sensor/rte_sensor_${sensor}.lib
}
read_db $results/$stage.odb
source $platform/setRC.tcl

# ---------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------

# Placement estimates before routing, extraction after it. The
# constraints are the flow's, read after the tree as the flow reads
# them, so that the port budgets count from the registers' mean clock
# arrival.
if {$stage in {3_place 4_cts}} {
    # The tree's wires run on M5, as flow/top/cts_setup.tcl estimates them
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    set spef $results/6_final.spef
    if {$stage eq "5_route"} {
        set spef build/top/rte_top_route.spef
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
source flow/top/rte_top.sdc
# Placement is judged with the partition pins clocked as the tree will
# clock them (flow/top/ideal_latency.tcl)
if {$stage eq "3_place"} {
    source flow/top/ideal_latency.tcl
    ideal_latency_apply
}

# ---------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------

proc slack_ps {corner side} {
    return [format %.1f [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]]
}
puts "STAGE $stage"
puts "SETUP_SS [slack_ps slow max] ps"
puts "TNS_SS [format %.1f [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e12}]] ps"
puts "HOLD_FF [slack_ps fast min] ps"
puts "HOLD_SS [slack_ps slow min] ps"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end

# Worst path of each kind at SS
set registers [all_registers]
report_checks -path_delay max -scenes slow -from $registers -to $registers -fields {fanout cap slew} -digits 1
report_checks -path_delay max -scenes slow -from [all_inputs] -fields {fanout cap slew} -digits 1
report_checks -path_delay max -scenes slow -to [all_outputs] -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$stage ne "3_place"} {
    report_clock_skew -setup -scenes slow
    report_clock_skew -hold -scenes fast
    report_clock_latency -include_internal_latency -scenes slow
}

# ---------------------------------------------------------------------
# Own cells, area and threshold flavours
# ---------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set flavours {L 0 R 0 SL 0}
set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
    set unit other
    regexp {^(u_[a-z_]+)[./]} [$inst getName] -> unit
    dict lappend units $unit [$inst getLocation]
}

# Rows cover the core less the macros, their halos and the sensor keep-out
set core_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_area [expr {$core_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
puts "CELLS $cells"
puts [format "CELL_AREA %.0f um2" $cell_area]
puts [format "UTILIZATION %.1f%% of %.0f um2 of rows" [expr {100.0 * $cell_area / $core_area}] $core_area]
dict for {flavour count} $flavours {
    puts [format "FLAVOUR %-2s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / max(1, $cells)}]]
}

# Where each unit's cells stand: centroid and spread
dict for {unit locations} $units {
    set sum_x 0.0
    set sum_y 0.0
    foreach location $locations {
        set sum_x [expr {$sum_x + [lindex $location 0]}]
        set sum_y [expr {$sum_y + [lindex $location 1]}]
    }
    set count [llength $locations]
    set mean_x [expr {$sum_x / $count / $dbu}]
    set mean_y [expr {$sum_y / $count / $dbu}]
    set spread 0.0
    foreach location $locations {
        set spread [expr {$spread + hypot([lindex $location 0] / double($dbu) - $mean_x, [lindex $location 1] / double($dbu) - $mean_y)}]
    }
    puts [format "UNIT %-14s %6d cells, centroid (%6.1f, %6.1f) um, mean distance %5.1f um" \
        $unit $count $mean_x $mean_y [expr {$spread / $count}]]
}
