# =====================================================================
# boundary_timing.tcl
# Worst slack of the hand-off top, flat or on views
# =====================================================================

# From the project's root, one form, mode and corner a session:
#   TIMING_FORM=view TIMING_MODE=func TIMING_CORNER=slow \
#       sta -no_init -no_splash -threads 1 -exit scripts/handoff/boundary_timing.tcl
# The view form links the top's netlist to the partition's Liberty view,
# the flat form to the partition's netlist and SPEF. Both read the top's
# SPEF and the top's SDC of the mode from the hand-off.

source scripts/targets/target.tcl

# ---------------------------------------------------------------------
# Form, mode, corner and files
# ---------------------------------------------------------------------

set form [setting TIMING_FORM view]
set mode [setting TIMING_MODE func]
set corner [setting TIMING_CORNER slow]
if {$form ni {view flat}} {
    puts "ERROR TIMING_FORM '$form' is neither view nor flat"
    exit 2
}

# The hand-off's files unless named; "none" for a SPEF leaves those nets
# without parasitics, for a trial on an unrouted level
set handoff [setting HANDOFF_DIR build/handoff]
set top_netlist [setting TOP_NETLIST $handoff/rte_top/rte_top.v]
set top_spef [setting TOP_SPEF $handoff/rte_top/rte_top.spef]
set top_sdc [setting TOP_SDC_DIR $handoff/rte_top]/rte_top_$mode.sdc
set part_netlist [setting PART_NETLIST $handoff/rte_part/rte_part.v]
set part_spef [setting PART_SPEF $handoff/rte_part/rte_part.spef]
set part_view $handoff/rte_part/rte_part_$corner.lib
need_file $top_sdc "top constraints of mode $mode"
foreach spef [list $top_spef $part_spef] {
    if {$spef ne "none"} {
        need_file $spef "parasitics"
    }
}

puts "FILES top $top_netlist, $top_spef, $top_sdc"
if {$form eq "flat"} {
    puts "FILES partition $part_netlist, $part_spef"
} else {
    puts "FILES partition $part_view"
}

set ::env(SENSOR_VIEWS) $handoff/rte_sensor
source scripts/targets/libraries.tcl

# ---------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------

if {$form eq "flat"} {
    source scripts/targets/link_flat.tcl
} else {
    need_file $part_view "partition Liberty view"
    need_file $top_netlist "top netlist"
    read_liberty $part_view
    read_verilog $top_netlist
    link_design rte_top

    # A module named rte_part in the top's netlist would hide the view
    set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == rte_part" *] {get_full_name $cell}]]
    if {[llength $partitions] != 8} {
        puts "ERROR [llength $partitions] partition instances in rte_top, not 8"
        exit 2
    }
    foreach partition $partitions {
        if {[get_property [get_cells $partition] is_hierarchical]} {
            puts "ERROR $partition links to a module, not to $part_view"
            exit 2
        }
    }
}

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------

if {$top_spef ne "none"} {
    read_parasitics $top_spef
}
if {$form eq "flat" && $part_spef ne "none"} {
    foreach partition $partitions {
        read_parasitics $part_spef -path $partition
    }
}

# A driver without parasitics is allowed only where its net has no load,
# as in the flat timing of both levels
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [string trim [sta::redirect_string_end]] \n]
set missing {}
foreach line $annotation {
    if {[regexp {^Found (\d+) partially} $line -> count] && $count > 0} {
        lappend missing "$count partially annotated drivers"
    }
    if {![string match " *" $line]} {
        continue
    }
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net ne "" && $net ne "NULL"
        && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
    }
}
set annotated [expr {$top_spef ne "none" && ($form eq "view" || $part_spef ne "none")}]
if {$annotated && [llength $missing]} {
    puts "ERROR [llength $missing] drivers with loads have no parasitics, first [lrange $missing 0 4]"
    exit 2
}

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------

read_sdc $top_sdc

# The partition's SDC derates its typical-only SRAMs by 10%, as sign-off
# does. write_timing_model sets every derate aside, so the view carries
# none of it, and only the flat design takes it here.
if {$form eq "flat"} {
    set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# ---------------------------------------------------------------------
# Worst slack
# ---------------------------------------------------------------------

set period [get_property [get_clocks clk] period]
puts [format "PERIOD %s %s %s %.1f" $form $mode $corner $period]
foreach {check side} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths] || abs($slack) > 1e20} {
        puts "ERROR no $check path in mode $mode at $corner"
        exit 2
    }
    set endpoint [get_full_name [[lindex $paths 0] pin]]
    puts [format "SLACK %s %s %s %s %.1f %s" $form $mode $corner $check $slack $endpoint]
}
