# =====================================================================
# trial_grt.tcl
# Trial global route of a top placement, with overflow by region
# =====================================================================

# Run from the project's root with TRIAL_DB (a placed top database),
# TRIAL_OUT (a folder) and TRIAL_ITERATIONS (congestion iterations). The
# route uses the flow's layers and the platform's layer adjustment, and
# the overflowed gcell edges of its congestion report are counted over
# each partition, each channel and the rest of the core.

set platform /opt/orfs/flow/platforms/asap7
set out $::env(TRIAL_OUT)
file mkdir $out

read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The flow's own layer set-up for global routing (M7 open over the
# partitions), unless TRIAL_TOP_LAYER=M7 asks for the plain range
if {[info exists ::env(TRIAL_TOP_LAYER)] && $::env(TRIAL_TOP_LAYER) eq "M7"} {
    set_global_routing_layer_adjustment M2-M7 0.25
    set_routing_layers -signal M2-M7 -clock M4-M7
} else {
    source flow/top/grt_layers.tcl
}

set report $out/congestion.rpt
global_route -congestion_iterations $::env(TRIAL_ITERATIONS) \
    -congestion_report_file $report -allow_congestion -verbose

# ---------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------

# Partition boxes, and the channels as the gaps between boxes in one row
# or one column of the array
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rte_part"} {
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
if {[llength $boxes] != 8} {
    utl::error FLW 460 "expected 8 partitions, found [llength $boxes]"
}
set xs {}
set ys {}
foreach box $boxes {
    lassign $box name lx ly ux uy
    lappend xs $lx $ux
    lappend ys $ly $uy
}
set xs [lsort -real -unique $xs]
set ys [lsort -real -unique $ys]
# Column edges x0 x1 | x2 x3 | x4 x5, so channel V1 is x1..x2, V2 x3..x4
lassign $xs cx0 cx1 cx2 cx3 cx4 cx5
lassign $ys cy0 cy1 cy2 cy3 cy4 cy5

# The 50 um square inside the L at the inside corner is reported on its
# own, ahead of the partitions and channels that it overlaps
set part_size [expr {[[[ord::get_db] findMaster rte_part] getWidth] / double($dbu)}]
source flow/top/outline.tcl
set ::corner_x $corner_x
set ::corner_y $corner_y

proc region_of {x y} {
    if {$x >= $::corner_x - 50.0 && $x <= $::corner_x && $y >= $::corner_y - 50.0 && $y <= $::corner_y} {
        return "corner square"
    }
    foreach box $::boxes {
        lassign $box name lx ly ux uy
        if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
            return "over $name"
        }
    }
    if {$x > $::cx1 && $x < $::cx2 && $y > $::cy0 && $y < $::cy5} {
        return "channel V1"
    }
    if {$x > $::cx3 && $x < $::cx4 && $y > $::cy0 && $y < $::cy5} {
        return "channel V2"
    }
    if {$y > $::cy1 && $y < $::cy2 && $x > $::cx0 && $x < $::cx5} {
        return "channel H1"
    }
    if {$y > $::cy3 && $y < $::cy4 && $x > $::cx0 && $x < $::cx5} {
        return "channel H2"
    }
    if {$x <= $::cx0} {
        return "west strip"
    }
    if {$y <= $::cy0} {
        return "south strip"
    }
    if {$x >= $::cx5 && $y <= $::cy5} {
        return "east strip and band"
    }
    return "north strip and band"
}

# ---------------------------------------------------------------------
# Congestion report by region and layer
# ---------------------------------------------------------------------

set file [open $report]
set edges 0
set unparsed 0
array set by_region {}
array set by_layer {}
array set nets_of {}
set srcs {}
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[string match "srcs:*" $line]} {
        set srcs [regexp -all -inline {net:(\S+)} $line]
        continue
    }
    if {![string match "bbox*" $line]} {
        continue
    }
    if {![regexp {\(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*on Layer\s+(\S+)} \
              $line -> x1 y1 x2 y2 layer]} {
        incr unparsed
        continue
    }
    incr edges
    set region [region_of [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
    incr by_region($region)
    incr by_layer($region,$layer)
    foreach {- net} $srcs {
        set nets_of($region,$net) 1
    }
}
close $file

set summary [open $out/regions.txt w]
puts $summary "Overflowed gcell edges by region (from $report)"
puts $summary [format "%-22s %8s %7s  %s" region edges nets "edges by layer"]
foreach region [lsort [array names by_region]] {
    set nets [llength [array names nets_of "$region,*"]]
    set layers {}
    foreach key [lsort [array names by_layer "$region,*"]] {
        lappend layers "[lindex [split $key ,] end]:$by_layer($key)"
    }
    puts $summary [format "%-22s %8d %7d  %s" $region $by_region($region) $nets [join $layers " "]]
}
puts $summary "EDGES $edges"
puts $summary "UNPARSED $unparsed"
close $summary
puts [exec cat $out/regions.txt]

if {$unparsed > 0} {
    utl::error FLW 461 "$unparsed bbox lines of $report were not parsed"
}
