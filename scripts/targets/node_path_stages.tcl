# =====================================================================
# node_path_stages.tcl
# Register stages from the node response port to each box test
# =====================================================================

# From the project's root:
#   sta -no_init -no_splash -threads 1 -exit scripts/targets/node_path_stages.tcl

source scripts/targets/target.tcl

set top_netlist [setting TOP_NETLIST build/top/results/asap7/rte_top/base/6_final.v]
set part_netlist [setting PART_NETLIST build/part/results/asap7/rte_part/base/6_final.v]
set node_port [setting NODE_PORT node_rsp_data]
set box_test [setting BOX_TEST_REGISTERS {*u_box_test/*}]
set limit 4

# Node bits that the box test computes with: origin, scale exponents,
# child planes and child types. Pointers go to hit routing only.
set first_bit [setting NODE_FIRST_BIT 0]
set last_bit [setting NODE_LAST_BIT 319]

set corner slow
source scripts/targets/libraries.tcl
source scripts/targets/link_flat.tcl
source scripts/targets/register_walk.tcl

# ---------------------------------------------------------------------
# Stages of each node bit
# ---------------------------------------------------------------------

# A node bit joins the box test at the register of test stage k that it
# reaches first, after s register stages from the port (the port
# register is 1). It then spent s - k stages before the test's first
# stage, which is the count that the specification's node path gives:
# the plane products of the first stage read the fourth register, and
# the offsets join at the second. The count of a partition is the worst
# over the bits, each bit taken at its shortest path, so that paths
# through control logic (a node bit that steers a later ray) add nothing.
# The walk goes three stages past the limit, far enough to see a fifth
# stage on the offsets' path.
set depth [expr {$limit + 3}]
set worst {}
set spread {}
foreach partition $partitions {
    dict set worst $partition [list 0 "" ""]
}

for {set bit $first_bit} {$bit <= $last_bit} {incr bit} {
    set port [get_ports -quiet "$node_port\[$bit\]"]
    if {![llength $port]} {
        puts "ERROR rte_top has no port $node_port\[$bit\]"
        exit 2
    }

    # Walk by stage, not past the box test's registers
    set seen {}
    set best {}
    set frontier $port
    for {set stage 1} {$stage <= $depth && [llength $frontier]} {incr stage} {
        set next {}
        foreach name [next_registers $frontier] {
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            if {![string match $box_test $name]} {
                lappend next $name
                continue
            }
            if {![regexp {u_box_test/[A-Za-z_]*?([0-9]+)(\[|\$|$)} $name -> test_stage]} {
                continue
            }
            set partition [lindex [split $name /] 0]
            set count [expr {$stage - $test_stage}]
            if {![dict exists $best $partition] || $count < [lindex [dict get $best $partition] 0]} {
                dict set best $partition [list $count $name]
            }
        }

        # Entries come at test stage 2 at latest, so a later stage cannot
        # lower a count that is already at most one below it.
        set settled [expr {[dict size $best] == [llength $partitions]}]
        dict for {partition entry} $best {
            if {[lindex $entry 0] > $stage - 1} {
                set settled 0
            }
        }
        if {$settled} {
            break
        }
        set frontier [register_outputs $next]
    }

    foreach partition $partitions {
        if {[dict exists $best $partition]} {
            lassign [dict get $best $partition] count name
        } else {
            set count [expr {$depth + 1}]
            set name "no box test register within $depth stages"
        }
        dict incr spread $count
        if {$count > [lindex [dict get $worst $partition] 0]} {
            dict set worst $partition [list $count $bit $name]
        }
    }
}

# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------

set lines {}
lappend lines "Node path of rte_top, from $node_port\[$last_bit:$first_bit\] to the box test"
lappend lines "Top netlist       $top_netlist"
lappend lines "Partition netlist $part_netlist"
lappend lines ""

set figure 0
foreach partition $partitions {
    lassign [dict get $worst $partition] count bit name
    lappend lines [format "%-9s %d stages, worst at bit %s into %s" $partition $count $bit $name]
    set figure [expr {max($figure, $count)}]
}
lappend lines ""

# Bits of all partitions by their count
foreach count [lsort -integer [dict keys $spread]] {
    lappend lines [format "%d stages  %5d bits over the eight partitions" $count [dict get $spread $count]]
}
lappend lines ""

set pass [expr {$figure <= $limit}]
lappend lines [verdict node_path_stages $figure $limit $pass]
write_report node_path_stages $lines
exit [expr {!$pass}]
