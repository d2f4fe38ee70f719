# =====================================================================
# sensor_ir_drop.tcl
# Static drop at the sensor's supply pins
# =====================================================================

# From the project's root, after sign-off of the top:
#   tclsh scripts/targets/sensor_ir_drop.tcl

source scripts/targets/target.tcl

# Sign-off's drop analysis of the top writes one voltage file a net, a
# row for each instance pin on it.
set ir_folder [setting IR_FOLDER build/signoff/rte_top/ir]
set sensor [setting SENSOR_INSTANCE u_sensor]
set supply_lib [setting SENSOR_TYPICAL_LIB views/sensor/rte_sensor_tt.lib]
set limit 1.0

# Sign-off solves the drop at the typical corner, whose supply the
# sensor's typical view states.
need_file $supply_lib "sensor typical Liberty"
set stream [open $supply_lib]
set supply ""
regexp {nom_voltage\s*:\s*"?([0-9.]+)} [read $stream] -> supply
close $stream
if {$supply eq "" || $supply <= 0} {
    puts "ERROR no nom_voltage in $supply_lib"
    exit 2
}

# ---------------------------------------------------------------------
# Voltages at the sensor
# ---------------------------------------------------------------------

set lines {}
lappend lines "Static drop at the supply pins of $sensor, from $ir_folder"
lappend lines "Supply $supply V at the typical corner"
lappend lines ""

set worst 0.0
foreach {net nominal} [list VDD $supply VSS 0.0] {
    set file [file join $ir_folder $net.voltage.csv]
    need_file $file "voltage file of $net"
    set stream [open $file]
    gets $stream header
    set columns [split $header ,]
    set instance_column [lsearch $columns Instance]
    set voltage_column [lsearch $columns Voltage]
    if {$instance_column < 0 || $voltage_column < 0} {
        puts "ERROR $file has no Instance or Voltage column"
        exit 2
    }

    set drops {}
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        set instance [string map {\\ {}} [string trim [lindex $fields $instance_column]]]
        if {$instance ne $sensor} {
            continue
        }
        set voltage [string trim [lindex $fields $voltage_column]]
        if {![string is double -strict $voltage]} {
            puts "ERROR $file gives '$voltage' for $sensor"
            exit 2
        }
        lappend drops [expr {abs($voltage - $nominal)}]
    }
    close $stream
    if {![llength $drops]} {
        puts "ERROR $file has no row for $sensor"
        exit 2
    }

    set drop [tcl::mathfunc::max {*}$drops]
    set share [expr {100.0 * $drop / $supply}]
    lappend lines [format "%-4s %3d points  worst drop %6.2f mV  %5.2f %%" $net [llength $drops] [expr {1000 * $drop}] $share]
    set worst [expr {max($worst, $share)}]
}
lappend lines ""

set figure [format %.2f $worst]
set pass [expr {$figure <= $limit}]
lappend lines [verdict sensor_ir_drop_pct $figure $limit $pass]
write_report sensor_ir_drop $lines
exit [expr {!$pass}]
