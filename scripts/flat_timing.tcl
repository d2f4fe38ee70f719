# =====================================================================
# flat_timing.tcl
# Flat timing of rte_top and its eight partitions
# =====================================================================

# From the project's root, one mode and one corner a session:
#   TIMING_MODE=func TIMING_CORNER=slow sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl
# With TIMING_DRY_RUN=1 it prints the partition port budgets as it reads
# them in that mode, and stops before reading any design.

source scripts/targets/target.tcl

# ---------------------------------------------------------------------
# Mode, corner and files
# ---------------------------------------------------------------------

set mode [setting TIMING_MODE func]
set corner [setting TIMING_CORNER slow]
if {$mode ni {func shift}} {
    puts "ERROR TIMING_MODE '$mode' is neither func nor shift"
    exit 2
}

set top_sdc flow/top/rte_top.sdc
set part_sdc flow/part/rte_part.sdc
set part_func_sdc [setting PART_FUNC_SDC flow/part/rte_part_func.sdc]
need_file $top_sdc "top constraints"
need_file $part_sdc "partition constraints"
need_file $part_func_sdc "partition functional-mode constraints"

# Both levels' constraints read the mode from here
set ::env(SIGNOFF_MODE) $mode

# ---------------------------------------------------------------------
# Partition port budgets
# ---------------------------------------------------------------------

# The partition's SDC is evaluated with stand-ins for the timing
# commands, which keep the period, the uncertainty and each port budget
# with the clock edge that it counts from. A flag that they do not know
# stops the script rather than be dropped.
set budgets {}
set period 0.0
set uncertainty(setup) 0.0
set uncertainty(hold) 0.0

proc keep_clock {args} {
    set index [lsearch $args -period]
    set ::period [lindex $args [expr {$index + 1}]]
}

proc keep_uncertainty {args} {
    set ::uncertainty([string range [lindex $args 0] 1 end]) [lindex $args 1]
}

proc keep_budget {direction args} {
    set command "set_${direction}_delay $args"
    set edge rise
    set sides {}
    set values {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -glob -- $word {
            -clock - -reference_pin {
                incr index
            }
            -clock_fall {
                set edge fall
            }
            -max - -min {
                lappend sides $word
            }
            -* {
                error "$command: the budget check does not read $word"
            }
            default {
                lappend values $word
            }
        }
    }
    if {[llength $values] != 2} {
        error "$command: a delay and the ports expected"
    }
    lassign $values delay ports
    if {![llength $sides]} {
        set sides {-max -min}
    }

    # An output budget from the falling edge would move the required
    # time differently, and no port has one
    if {$direction eq "output" && $edge eq "fall"} {
        error "$command: the budget check has no rule for an output from the falling edge"
    }
    if {[dict exists $::budgets $ports edge] && [dict get $::budgets $ports edge] ne $edge} {
        error "$command: $ports count from both clock edges"
    }
    dict set ::budgets $ports direction $direction
    dict set ::budgets $ports edge $edge
    foreach side $sides {
        dict set ::budgets $ports $side $delay
    }
}

set parser [interp create]
$parser eval {proc unknown {args} {}}
$parser eval {proc get_ports {patterns} {return $patterns}}
$parser eval {proc source {file} {}}
$parser alias create_clock keep_clock
$parser alias set_clock_uncertainty keep_uncertainty
$parser alias set_input_delay keep_budget input
$parser alias set_output_delay keep_budget output
set stream [open $part_sdc]
set failed [catch {$parser eval [read $stream]} message]
close $stream
interp delete $parser
if {$failed} {
    puts "ERROR $part_sdc: $message"
    exit 2
}

if {![dict size $budgets] || $period <= 0} {
    puts "ERROR no port budget or clock period found in $part_sdc"
    exit 2
}

# The partition's sign-off reads its functional-mode file after the SDC
# in that mode. The file may only cut paths from input ports; those
# ports' budgets are then not judged in that mode, and the flat paths
# through the same partition pins are cut as well.
set cut_ports {}
proc keep_cut {args} {
    if {[llength $args] != 2 || [lindex $args 0] ne "-from"} {
        error "set_false_path $args: the budget check reads only -from a list of ports"
    }
    lappend ::cut_ports {*}[lindex $args 1]
}
set parser [interp create]
$parser eval {proc get_ports {patterns} {return $patterns}}
$parser alias set_false_path keep_cut
set stream [open $part_func_sdc]
set failed [catch {$parser eval [read $stream]} message]
close $stream
interp delete $parser
if {$failed} {
    puts "ERROR $part_func_sdc: $message"
    exit 2
}
if {![llength $cut_ports]} {
    puts "ERROR no cut ports found in $part_func_sdc"
    exit 2
}
set cut_groups {}
if {$mode eq "func"} {
    foreach ports [dict keys $budgets] {
        set kept 0
        foreach port $ports {
            if {$port ni $cut_ports} {
                incr kept
            }
        }
        if {$kept == 0} {
            lappend cut_groups $ports
        }
    }
    if {[llength $cut_groups] != [llength $cut_ports]} {
        puts "ERROR the cut ports [join $cut_ports] do not match whole budget groups of $part_sdc"
        exit 2
    }
    set budgets [dict remove $budgets {*}$cut_groups]
}

# {setup hold}: a group's limits on the flat time at the partition's
# pin, in ps from the mean clock arrival at that partition's registers,
# empty where the SDC gives no such budget. An input must arrive between
# the hold and the setup limit, and an output's required time must lie
# outside them. A budget after the falling edge counts half a period
# later.
proc budget_limits {budget} {
    global period uncertainty
    set half [expr {[dict get $budget edge] eq "fall" ? $period / 2.0 : 0.0}]
    set limits {}
    foreach side {-max -min} check {setup hold} {
        if {![dict exists $budget $side]} {
            lappend limits ""
            continue
        }
        set delay [dict get $budget $side]
        if {[dict get $budget direction] eq "input"} {
            lappend limits [expr {$half + $delay}]
        } elseif {$check eq "setup"} {
            lappend limits [expr {$period - $delay - $uncertainty(setup)}]
        } else {
            lappend limits [expr {$uncertainty(hold) - $delay}]
        }
    }
    return $limits
}

proc limit_text {limit} {
    return [expr {$limit eq "" ? "-" : [format %.1f $limit]}]
}

if {[setting TIMING_DRY_RUN 0]} {
    puts "Partition port budgets from $part_sdc, mode $mode"
    foreach ports $cut_groups {
        puts "Cut in mode $mode by $part_func_sdc: [join $ports]"
    }
    puts [format "Period %s ps, setup uncertainty %s ps, hold uncertainty %s ps" \
        $period $uncertainty(setup) $uncertainty(hold)]
    puts "Limits in ps from the mean clock arrival at the partition's registers"
    puts ""
    set columns "%-9s %-5s %8s %8s %12s %12s  %s"
    puts [format $columns Direction Edge -max -min "Setup limit" "Hold limit" Ports]
    dict for {ports budget} $budgets {
        set delays [lmap side {-max -min} {expr {[dict exists $budget $side] ? [dict get $budget $side] : ""}}]
        puts [format $columns [dict get $budget direction] [dict get $budget edge] \
            {*}[lmap value [concat $delays [budget_limits $budget]] {limit_text $value}] [join $ports]]
    }
    exit 0
}

# ---------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------

# Netlists and parasitics of the signed-off layouts; "none" for a SPEF
# leaves those nets without parasitics.
set top_netlist [setting TOP_NETLIST build/top/results/asap7/rte_top/base/6_final.v]
set part_netlist [setting PART_NETLIST build/part/results/asap7/rte_part/base/6_final.v]
set top_spef [setting TOP_SPEF build/signoff/rte_top/parasitics/[spef_corner $corner].spef]
set part_spef [setting PART_SPEF build/signoff/rte_part/parasitics/[spef_corner $corner].spef]
foreach spef [list $top_spef $part_spef] {
    if {$spef ne "none"} {
        need_file $spef "parasitics"
    }
}

# Propagated clocks need the built tree; placed netlists are timed ideal
set clocks [setting TIMING_CLOCKS propagated]

source scripts/targets/libraries.tcl
source scripts/targets/link_flat.tcl

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------

# A net that crosses a partition's edge takes the parasitics of its
# driver's side only: the top's SPEF for partition inputs, the
# partition's for its outputs. The short piece on the other side of the
# port is left out.
if {$top_spef ne "none"} {
    read_parasitics $top_spef
}
if {$part_spef ne "none"} {
    foreach partition $partitions {
        read_parasitics $part_spef -path $partition
    }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [string trim [sta::redirect_string_end]] \n]

# A driver without parasitics is allowed only where its net has no load
# (dummy clock loads, unread ports and SRAM outputs). Any other one, or
# a partly annotated net, means the SPEF and the netlist disagree.
set unloaded 0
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
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        lappend missing "unknown driver $name"
        continue
    }
    # An output pin on no net reads back as NULL
    set loads {}
    if {$net ne "" && $net ne "NULL"} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $loads]} {
        lappend missing $name
    } else {
        incr unloaded
    }
}
if {($top_spef ne "none" && $part_spef ne "none") && [llength $missing]} {
    puts "ERROR [llength $missing] drivers with loads have no parasitics, first [lrange $missing 0 4]"
    exit 2
}
set annotation [list "Drivers without parasitics: $unloaded, none with a load"]
if {$top_spef eq "none" || $part_spef eq "none"} {
    set annotation [list "Drivers without parasitics: [expr {$unloaded + [llength $missing]}] (a SPEF is none)"]
}

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------

# The top's port budgets count from the mean clock arrival over every
# register of the flat design here, partitions included, where the top's
# own sign-off counts its own registers only.
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
source $top_sdc

# The partition's SDC derates its typical-only SRAMs by 10%, which the
# top's SDC does not repeat.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

foreach ports $cut_groups {
    foreach partition $partitions {
        foreach pattern $ports {
            set_false_path -through [get_pins $partition/$pattern]
        }
    }
}

# ---------------------------------------------------------------------
# Worst slack
# ---------------------------------------------------------------------

# Setup at the slow corner, hold at the fast one
if {$corner eq "slow"} {
    set side max
    set check setup
} else {
    set side min
    set check hold
}

set worst_slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total_slack [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]

set lines {}
lappend lines "Flat timing of rte_top, mode $mode, corner $corner, $check"
lappend lines "Top netlist       $top_netlist"
lappend lines "Partition netlist $part_netlist"
lappend lines "Top SPEF          $top_spef"
lappend lines "Partition SPEF    $part_spef"
lappend lines "Clocks            $clocks"
lappend lines {*}$annotation
lappend lines ""
lappend lines [format "Worst %s slack %10.1f ps" $check $worst_slack]
lappend lines [format "Total %s slack %10.1f ps" $check $total_slack]
lappend lines ""

set paths [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path_end $paths {
    set endpoint [get_full_name [$path_end pin]]
    lappend lines [format "%10.1f  %s" [sta::time_sta_ui [$path_end slack]] $endpoint]
}
lappend lines ""

# ---------------------------------------------------------------------
# Partition port budgets
# ---------------------------------------------------------------------

# Mean clock arrival at each partition's registers, as its own SDC takes
# it with the SRAMs left out; zero with ideal clocks
set mean_arrival {}
foreach partition $partitions {
    dict set mean_arrival $partition 0.0
}
if {$clocks eq "propagated"} {
    set sums {}
    dict for {clock pins} [::clock_arrival::latencies {fakeram_256x128 fakeram7_256x32}] {
        dict for {pin corners} $pins {
            set name [sta::get_full_name $pin]
            set partition [lindex [split $name /] 0]
            if {![dict exists $mean_arrival $partition]} {
                continue
            }
            dict for {scene seconds} $corners {
                dict lappend sums $partition [sta::time_sta_ui $seconds]
            }
        }
    }
    dict for {partition values} $sums {
        dict set mean_arrival $partition [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
}

# Worst arrival at a pin over both edges, or the required time of that edge
proc pin_times {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach edge {rise fall} {
        set arrival ""
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set time [sta::time_sta_ui [[$paths next] arrival]]
            if {$arrival eq "" || ($side eq "max" && $time > $arrival) || ($side eq "min" && $time < $arrival)} {
                set arrival $time
            }
        }
        $paths finish
        if {$arrival eq ""} {
            continue
        }
        set slack [get_property $pin slack_${side}_$edge]
        if {$slack eq "" || abs($slack) > 1e20} {
            continue
        }
        if {$side eq "max"} {
            set required [expr {$arrival + $slack}]
        } else {
            set required [expr {$arrival - $slack}]
        }
        lappend times [list $arrival $required]
    }
    return $times
}

# The crossing is judged at the partition's cell pins next to the port,
# so the short wire between those pins and the port counts as outside.
set budget_lines {}
set worst_margin ""
set untimed {}
dict for {ports budget} $budgets {
    set direction [dict get $budget direction]
    set flag [expr {$side eq "max" ? "-max" : "-min"}]
    if {![dict exists $budget $flag]} {
        continue
    }
    set limit [lindex [budget_limits $budget] [expr {$side eq "max" ? 0 : 1}]]
    set description "$direction $flag [dict get $budget $flag] ps from the [dict get $budget edge] edge"

    set through {}
    set group_timed 0
    set group_pins {}
    foreach partition $partitions {
        set worst ""
        set worst_pin ""
        set unreached 0
        foreach pattern $ports {
            foreach port_pin [get_pins -quiet $partition/$pattern] {
                set port [get_name $port_pin]
                lappend through $port_pin
                set inside_pins {}
                foreach pin [get_pins -quiet -of_objects [get_nets -quiet $partition/$port]] {
                    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
                        lappend inside_pins $pin
                    }
                }
                lappend group_pins [get_full_name $port_pin] $inside_pins
                set times {}
                foreach pin $inside_pins {
                    lappend times {*}[pin_times $pin $side]
                }
                if {![llength $times]} {
                    incr unreached
                    continue
                }
                set mean [dict get $mean_arrival $partition]
                foreach pair $times {
                    lassign $pair arrival required
                    if {$direction eq "input" && $side eq "max"} {
                        set margin [expr {$mean + $limit - $arrival}]
                    } elseif {$direction eq "input"} {
                        set margin [expr {$arrival - ($mean + $limit)}]
                    } elseif {$side eq "max"} {
                        set margin [expr {$required - ($mean + $limit)}]
                    } else {
                        set margin [expr {($mean + $limit) - $required}]
                    }
                    if {$worst eq "" || $margin < $worst} {
                        set worst $margin
                        set worst_pin [get_full_name $port_pin]
                    }
                }
            }
        }
        if {$worst eq ""} {
            lappend budget_lines [format "  %-9s no timed pin (%d constant or unconnected)" $partition $unreached]
            continue
        }
        set group_timed 1
        lappend budget_lines [format "  %-9s %-6s limit %8.1f  margin %8.1f ps at %s" \
            $partition $direction $limit $worst $worst_pin]
        if {$worst_margin eq "" || $worst < $worst_margin} {
            set worst_margin $worst
        }
    }

    # Worst flat slack of paths through the group's pins
    set group_paths [find_timing_paths -through $through -path_delay $side]
    if {[llength $group_paths]} {
        set group_slack [format "%.1f ps" [sta::time_sta_ui [[lindex $group_paths 0] slack]]]
    } else {
        set group_slack "no path"
    }
    lappend budget_lines "[join $ports] ($description): worst flat $check slack $group_slack"
    lappend budget_lines ""
    if {!$group_timed} {
        dict set untimed [join $ports] $group_pins
    }
}

lappend lines "Partition port budgets from $part_sdc, period $period ps"
lappend lines "Margin is the budget less the flat delay outside the partition, with the"
lappend lines "outside counted from the mean clock arrival at that partition's registers,"
lappend lines "and half a period later for a budget after the falling edge."
foreach ports $cut_groups {
    lappend lines "Cut in mode $mode by $part_func_sdc, flat paths through them too: [join $ports]"
}
lappend lines ""
set lines [concat $lines $budget_lines]

if {$worst_margin eq ""} {
    puts "ERROR no partition port was timed"
    exit 2
}

# ---------------------------------------------------------------------
# Untimed groups
# ---------------------------------------------------------------------

# A group with no timed pin passes only where the top's constraints, as
# read in this mode, hold every cell pin behind its ports constant by
# case analysis (scan_en in both modes). The case values are taken from
# the constraints as written back, and taken off to find pins that stay
# constant without them (a tie cell, say), then set again.
proc constant_pins {pins} {
    set values {}
    foreach pin $pins {
        set value [sta::pin_sim_logic_value $pin]
        if {$value in {0 1}} {
            dict set values [get_full_name $pin] $value
        }
    }
    return $values
}

set excused {}
if {[dict size $untimed]} {
    set written [file join $out flat_timing_${mode}_${corner}.sdc]
    write_sdc -no_timestamp $written
    set stream [open $written]
    set cases {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^set_case_analysis\s+(\S+)\s+(.+)$} $line -> value objects]} {
            lappend cases $value $objects
        }
    }
    close $stream

    set pins {}
    dict for {group port_pins} $untimed {
        dict for {port_pin inside_pins} $port_pins {
            lappend pins {*}$inside_pins
        }
    }
    set held [constant_pins $pins]
    foreach {value objects} $cases {
        eval "unset_case_analysis $objects"
    }
    set tied [constant_pins $pins]
    foreach {value objects} $cases {
        eval "set_case_analysis $value $objects"
    }

    dict for {group port_pins} $untimed {
        set values {}
        set free {}
        dict for {port_pin inside_pins} $port_pins {
            if {![llength $inside_pins]} {
                lappend free $port_pin
            }
            foreach pin $inside_pins {
                set name [get_full_name $pin]
                if {![dict exists $held $name] || [dict exists $tied $name]} {
                    lappend free $name
                } else {
                    lappend values [dict get $held $name]
                }
            }
        }
        if {![llength $free]} {
            lappend excused $group "held at [join [lsort -unique $values] " and "] by case analysis"
        } else {
            lappend lines "Not held by case analysis in $group: [llength $free] pins, first [lrange $free 0 4]"
        }
    }
    set untimed [dict remove $untimed {*}[dict keys $excused]]
}

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------

dict for {group reason} $excused {
    lappend lines "Untimed in mode $mode, $reason: $group"
}
dict for {group port_pins} $untimed {
    lappend lines "Untimed in mode $mode: $group"
}
set slack_pass [expr {$worst_slack >= 0.0}]
set budget_pass [expr {$worst_margin >= 0.0 && ![dict size $untimed]}]
lappend lines [verdict flat_${check}_${mode}_${corner}_ps [format %.1f $worst_slack] 0 $slack_pass]
lappend lines [verdict flat_budget_${mode}_${corner}_ps [format %.1f $worst_margin] 0 $budget_pass]
write_report flat_timing_${mode}_${corner} $lines
exit [expr {!($slack_pass && $budget_pass)}]
