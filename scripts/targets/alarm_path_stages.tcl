# =====================================================================
# alarm_path_stages.tcl
# Register stages from the droop alarm to the issue stall
# =====================================================================

# From the project's root:
#   sta -no_init -no_splash -threads 1 -exit scripts/targets/alarm_path_stages.tcl

source scripts/targets/target.tcl

set top_netlist [setting TOP_NETLIST build/top/results/asap7/rte_top/base/6_final.v]
set part_netlist [setting PART_NETLIST build/part/results/asap7/rte_part/base/6_final.v]
set alarm_pin [setting SENSOR_ALARM_PIN u_sensor/alarm]
set stall_register [setting ISSUE_STALL_REGISTER {u_box_setup/valid1*}]
set limit 4

set corner slow
source scripts/targets/libraries.tcl
source scripts/targets/link_flat.tcl
source scripts/targets/register_walk.tcl

# ---------------------------------------------------------------------
# Stages from the sensor
# ---------------------------------------------------------------------

set start [get_pins -quiet $alarm_pin]
if {![llength $start]} {
    puts "ERROR rte_top has no pin $alarm_pin"
    exit 2
}
set stages [register_stages $start [expr {$limit + 4}]]

# ---------------------------------------------------------------------
# Stall in each partition
# ---------------------------------------------------------------------

# A ray is issued when it enters box setup, so the stall acts on the
# valid register of box setup's first stage: with the alarm high, that
# register does not load. Its first stage from the sensor pin is the
# cycle in which the stall acts.
set lines {}
lappend lines "Alarm path of rte_top, from $alarm_pin to $stall_register in each partition"
lappend lines "Top netlist       $top_netlist"
lappend lines "Partition netlist $part_netlist"
lappend lines ""

set worst 0
foreach partition $partitions {
    set registers [lmap cell [get_cells -quiet $partition/$stall_register] {get_full_name $cell}]
    if {![llength $registers]} {
        puts "ERROR no register of $partition matches $stall_register"
        exit 2
    }
    set stage 0
    foreach register $registers {
        if {[dict exists $stages $register]} {
            set stage [expr {max($stage, [dict get $stages $register])}]
        }
    }
    if {!$stage} {
        lappend lines [format "%-9s not reached within %d stages" $partition [expr {$limit + 4}]]
        set worst [expr {$limit + 5}]
        continue
    }
    lappend lines [format "%-9s %d stages to %s" $partition $stage [join $registers]]
    set worst [expr {max($worst, $stage)}]
}
lappend lines ""

# The registers of the first stages, which are the alarm's own pipeline
dict for {name stage} $stages {
    if {$stage < $limit} {
        lappend lines "stage $stage  $name"
    }
}
lappend lines ""

set pass [expr {$worst <= $limit}]
lappend lines [verdict alarm_path_stages $worst $limit $pass]
write_report alarm_path_stages $lines
exit [expr {!$pass}]
