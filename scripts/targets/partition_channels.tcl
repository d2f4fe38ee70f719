# =====================================================================
# partition_channels.tcl
# Channels between neighbouring partitions of the top
# =====================================================================

# From the project's root:
#   openroad -no_init -no_splash -threads 1 -exit scripts/targets/partition_channels.tcl

source scripts/targets/target.tcl

set top_odb [setting TOP_ODB build/top/results/asap7/rte_top/base/6_final.odb]
need_file $top_odb "top database"
set limit 12.0

read_db $top_odb
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------
# Partition outlines
# ---------------------------------------------------------------------

set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rte_part"} {
        continue
    }
    set box [$inst getBBox]
    dict set boxes [$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $microns}
    }]
}
if {[dict size $boxes] != 8} {
    puts "ERROR $top_odb holds [dict size $boxes] rte_part instances, not 8"
    exit 2
}

# ---------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------

# A channel lies between a partition and the nearest one to its east or
# north whose outline overlaps it across the channel.
set lines {}
lappend lines "Channels between partitions of $top_odb"
lappend lines ""

set widest 0.0
set channels 0
foreach name [lsort [dict keys $boxes]] {
    lassign [dict get $boxes $name] x0 y0 x1 y1
    set east ""
    set north ""
    foreach other [lsort [dict keys $boxes]] {
        if {$other eq $name} {
            continue
        }
        lassign [dict get $boxes $other] u0 v0 u1 v1
        if {$u0 >= $x1 && min($y1, $v1) > max($y0, $v0)} {
            set gap [expr {$u0 - $x1}]
            if {$east eq "" || $gap < [lindex $east 1]} {
                set east [list $other $gap]
            }
        }
        if {$v0 >= $y1 && min($x1, $u1) > max($x0, $u0)} {
            set gap [expr {$v0 - $y1}]
            if {$north eq "" || $gap < [lindex $north 1]} {
                set north [list $other $gap]
            }
        }
    }
    foreach {side neighbour} [list east $east north $north] {
        if {$neighbour eq ""} {
            continue
        }
        lassign $neighbour other gap
        lappend lines [format "%-8s %-5s of %-8s %8.3f um" $other $side $name $gap]
        set widest [expr {max($widest, $gap)}]
        incr channels
    }
}
if {!$channels} {
    puts "ERROR no two partitions of $top_odb face each other"
    exit 2
}
lappend lines ""
lappend lines "$channels channels"

set figure [format %.3f $widest]
set pass [expr {$figure <= $limit}]
lappend lines [verdict partition_channel_um $figure $limit $pass]
write_report partition_channels $lines
exit [expr {!$pass}]
