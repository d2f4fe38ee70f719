# =====================================================================
# report_place.tcl
# Placed top: slack at SS, cells, units, picture
# =====================================================================

# Run from the project's root after the flow's place stage. TOP_RESULTS
# and PART_VIEWS may point at another run.

set results build/top/results/asap7/rte_top/base
if {[info exists ::env(TOP_RESULTS)]} {
    set results $::env(TOP_RESULTS)
}
set part_views build/part/results/asap7/rte_part/base
if {[info exists ::env(PART_VIEWS)]} {
    set part_views $::env(PART_VIEWS)
}
set platform /opt/orfs/flow/platforms/asap7/lib/NLDM

# ---------------------------------------------------------------------
# Design at the slow corner
# ---------------------------------------------------------------------

foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob -nocomplain $platform/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] {
            if {![string match *250407* $file]} {
                read_liberty $file
            }
        }
    }
}
read_liberty $part_views/rte_part_slow.lib
read_liberty views/sensor/rte_sensor_ss.lib
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source /opt/orfs/flow/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end

# Worst path of each kind
set registers [all_registers]
report_checks -path_delay max -from $registers -to $registers -fields {fanout cap slew} -digits 1
report_checks -path_delay max -from [all_inputs] -fields {fanout cap slew} -digits 1
report_checks -path_delay max -to [all_outputs] -fields {fanout cap slew} -digits 1

# ---------------------------------------------------------------------
# Own cells and threshold flavours
# ---------------------------------------------------------------------

set block [ord::get_db_block]
set cells 0
set flavours {L 0 R 0 SL 0}
set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
        continue
    }
    if {[string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
    set unit other
    regexp {^(u_[a-z_]+)[./]} [$inst getName] -> unit
    set location [$inst getLocation]
    dict lappend units $unit $location
}
puts "CELLS $cells"
dict for {flavour count} $flavours {
    puts [format "FLAVOUR %-2s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / max(1, $cells)}]]
}

# Where each unit's cells stand: centroid and spread
set dbu [$block getDbUnitsPerMicron]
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
