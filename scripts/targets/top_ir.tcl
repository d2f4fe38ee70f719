# =====================================================================
# top_ir.tcl
# Static drop of the top's supply nets
# =====================================================================

# From the project's root, on any top database:
#   TOP_ODB=DB.odb IR_OUT=FOLDER openroad -no_init -no_splash -threads 4 -exit scripts/targets/top_ir.tcl
#
# The model is sign-off's: the kit's layer resistances, the bump sites of
# signoff/rte_top.toml as 1.6 um squares on M9, the top's cells at the
# power of sign-off's workload run, and each partition drawing the power
# of its own run at its supply pins. The solver ties a block's supply
# pins to one node with 1 mOhm links to the centre of each pin shape, so
# each partition's current leaves from the middle of its M6 straps.
#
# On top route 10 (rte_top base 6_final.odb) sign-off read 2.91% on VDD
# at u_part7 (267.8, 447.3) and 2.95% on VSS at u_part1 (267.8, 98.6).
# This script reads 2.907% and 2.947% at the same points, and every pin
# location that both voltage files list lies within 0.04 mV of
# sign-off's (runs/top-ir-2.rst). With the partitions drawing nothing it
# reads 1.33%, as the earlier analysis of runs/top-ir-1.rst did.

source scripts/targets/target.tcl

set top_odb [setting TOP_ODB build/top/results/asap7/rte_top/base/6_final.odb]
set ir_out [setting IR_OUT build/top_ir]
set top_config [setting TOP_CONFIG signoff/rte_top.toml]
set cell_power [setting CELL_POWER build/signoff/rte_top/power/instances.tsv]
set part_report [setting PART_REPORT build/signoff/rte_part/report.json]
set rc_file [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/setRC.tcl
set nets [setting IR_NETS {VDD VSS}]
need_file $top_odb "top database"
need_file $top_config "top sign-off configuration"
need_file $cell_power "instance power table"
need_file $rc_file "layer resistances of the kit"
file mkdir $ir_out

# ---------------------------------------------------------------------
# Supply and loads
# ---------------------------------------------------------------------

# Typical corner, the one sign-off solves the drop at
set supply [setting SUPPLY 0.7]
set sensor_ma [setting SENSOR_MA 2.0]

# A partition draws the power of its own sign-off run
set part_mw [setting PART_POWER_MW ""]
if {$part_mw eq ""} {
    need_file $part_report "partition sign-off report"
    set stream [open $part_report]
    set found [regexp {"power_mw":\s*([0-9.eE+-]+)} [read $stream] -> part_mw]
    close $stream
    if {!$found} {
        puts "ERROR no power_mw in $part_report"
        exit 2
    }
}

# Top cells at the power of the workload run
set watts {}
set stream [open $cell_power]
gets $stream header
set total_column [lsearch [split $header \t] total_w]
while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields 0] [lindex $fields $total_column]
}
close $stream

# ---------------------------------------------------------------------
# Bump sites
# ---------------------------------------------------------------------

set points {}
set stream [open $top_config]
set net ""
while {[gets $stream line] >= 0} {
    if {[regexp {^sources\.(\w+)\s*=} $line -> net]} {
        continue
    }
    if {[string trim $line] eq "\]"} {
        set net ""
    }
    if {$net ne ""} {
        foreach {match layer x y} [regexp -all -inline {\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\]} $line] {
            dict lappend points $net [list $x $y]
        }
    }
}
close $stream

set source_size 1.6
set source_files {}
foreach net $nets {
    if {![dict exists $points $net]} {
        puts "ERROR no sources.$net in $top_config"
        exit 2
    }
    set volts [expr {$net eq "VSS" ? 0.0 : $supply}]
    set file [file join $ir_out $net.sources.csv]
    set output [open $file w]
    foreach point [dict get $points $net] {
        puts $output "[join $point ,],$source_size,$volts"
    }
    close $output
    dict set source_files $net $file
    puts "SOURCES $net [llength [dict get $points $net]] bump points"
}

# ---------------------------------------------------------------------
# Database and resistances
# ---------------------------------------------------------------------

read_db $top_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The kit states kOhm per um of minimum width for M1 to M7 and kOhm per
# cut for V1 to V8. A layer above the last stated one takes the figure
# below it, as sign-off does, so M8 and M9 get M7's 0.401 Ohm per square
# in place of the database's 0.336 and 0.356.
set stream [open $rc_file]
set rc_text [read $stream]
close $stream
set sheet {}
foreach {match kind name kohms} [regexp -all -inline {set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
    set layer [$tech findLayer $name]
    if {$kind eq "layer"} {
        dict set sheet $name [expr {$kohms * 1000.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
    } else {
        dict set sheet $name [expr {$kohms * 1000.0}]
    }
}
set last_metal ""
set last_cut ""
foreach layer [$tech getLayers] {
    set name [$layer getName]
    switch -- [$layer getType] {
        ROUTING {set kind metal}
        CUT {set kind cut}
        default {continue}
    }
    if {[dict exists $sheet $name]} {
        set last_$kind [dict get $sheet $name]
    } elseif {[set last_$kind] ne ""} {
        dict set sheet $name [set last_$kind]
    } else {
        continue
    }
    $layer setResistance [dict get $sheet $name]
}

# ---------------------------------------------------------------------
# Instance power
# ---------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "rte_part"} {
        set power [expr {$part_mw / 1000.0}]
        lappend partitions [$inst getName]
    } elseif {$master eq "rte_sensor"} {
        set power [expr {$sensor_ma / 1000.0 * $supply}]
    } else {
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $watts $name]} {
            continue
        }
        set power [dict get $watts $name]
    }
    if {$power > 0} {
        set_pdnsim_inst_power -inst [$inst getName] -power $power
    }
}
puts [format "POWER %d partitions at %.2f mW, sensor %.2f mW" [llength $partitions] $part_mw [expr {$sensor_ma * $supply}]]

# ---------------------------------------------------------------------
# Solve
# ---------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

set lines {}
lappend lines "Static drop of $top_odb"
lappend lines [format "Supply %.2f V, partitions %.2f mW each, sensor %.1f mA" $supply $part_mw $sensor_ma]
lappend lines ""

foreach net $nets {
    set voltage_file [file join $ir_out $net.voltage.csv]
    analyze_power_grid -net $net -vsrc [dict get $source_files $net] \
        -voltage_file $voltage_file -enable_em -em_outfile [file join $ir_out $net.current.csv]

    # Worst instance pin, and each partition's supply node
    set nominal [expr {$net eq "VSS" ? 0.0 : $supply}]
    set worst -1.0
    set parts {}
    set stream [open $voltage_file]
    gets $stream header
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] instance terminal layer x y volts
        set drop [expr {abs($volts - $nominal)}]
        if {$drop > $worst} {
            set worst $drop
            set worst_at [format "%s (%.3f, %.3f)" $instance $x $y]
        }
        if {$instance in $partitions} {
            dict set parts $instance $drop
        }
    }
    close $stream

    lappend lines [format "%-4s worst %6.2f mV  %5.3f %%  at %s" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $worst_at]
    foreach instance [lsort [dict keys $parts]] {
        set drop [dict get $parts $instance]
        lappend lines [format "     %-8s %6.2f mV  %5.3f %%" $instance [expr {1000 * $drop}] [expr {100 * $drop / $supply}]]
    }
    lappend lines ""
}

set stream [open [file join $ir_out top_ir.rpt] w]
foreach line $lines {
    puts $line
    puts $stream $line
}
close $stream
