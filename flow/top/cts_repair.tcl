# =====================================================================
# cts_repair.tcl
# Port budgets on the built tree, then timing repair
# =====================================================================

global part_clock_pins

# ---------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder may clone a clock gate whose registers lie in
# separate clusters, and leaves the clone's clock input open when the
# gate's own clock net is not one that it builds (top clock trees 3 and
# 4: four clones, 162 registers without a clock). Each such clone joins
# the clock net of the nearest copy of its gate.
set clones 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL"} {
        continue
    }
    if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original]} {
        utl::error FLW 423 "clock gate [$inst getName] has no clock input"
    }
    lassign [$inst getLocation] x y
    set best "NULL"
    foreach other [$block getInsts] {
        set name [$other getName]
        if {$name ne $original && ![string match ${original}_copy* $name]} {
            continue
        }
        set net [[$other findITerm CLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [$other getLocation] other_x other_y
        set copy_distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "NULL" || $copy_distance < $best_distance} {
            set best $net
            set best_distance $copy_distance
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 424 "no clocked copy of $original for its clone [$inst getName]"
    }
    [$inst findITerm CLK] connect $best
    incr clones
}
if {$clones > 0} {
    utl::warn FLW 425 "$clones clock gate clones of the tree builder had no clock input and joined their gate's nearest copy"
    estimate_parasitics -placement
}

# The tree builder names a clone after its gate's flat name with the
# divider unescaped (clone_1_u_ray_intake/u_load_gate/u_icg_copy3,
# clonenet_1_u_ray_intake/load_clock_copy3), and a reader of the SPEF
# finds no such net or instance: top route 10's final timing lost the
# parasitics of two clone nets and their gates (176 STA-1650 warnings).
# The same SPEF, with those names escaped in it and in the database,
# read back without a warning. Escape the divider in the clones' names;
# other flat names read back as they are and keep their names.
proc escape_divider {name} {
    return [regsub -all {(^|[^\\])/} [regsub -all {(^|[^\\])/} $name {\1\\/}] {\1\\/}]
}
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {![regexp {^clone(net)?_[0-9]+_} $name]} {
        continue
    }
    set escaped [escape_divider $name]
    if {$escaped ne $name} {
        $object rename $escaped
        incr renamed
    }
}
utl::info FLW 426 "$renamed clone names of the tree builder had their divider escaped"

# The partition's mean register clock arrival at SS and FF, written
# beside its timing views
source [file join [file dirname [info script]] part_clock.tcl]
set part_arrival [part_clock_arrival slow]
set part_arrival_fast [part_clock_arrival fast]

# The trunk reads clock arrivals as the port budgets count them, with
# the procedures that the constraints use, before they are read again
source /opt/signoff/sdc.tcl

# The taps' registers and each partition's clock pin plus its mean
# register arrival reach one time, through buffers along the channels
source [file join [file dirname [info script]] clock_trunk.tcl]

# A register far from the rest of its gate's registers joins the nearest
# copy (flow/top/clock_taps.tcl), and the tree builder left one such leaf
# wire of top clock tree 7 unbuffered: u_ray_intake/load_data[189], 220 um
# from its copy, had 393 ps of clock slew. Clock wires over 100 um get
# buffers here. The stock -repair_clock_nets of the tree builder cannot
# serve instead: it buffers the taps' nets before the trunk exists, and
# the trunk then found 5 leaves instead of 63 (registers 153 to 766 ps).
# The trunk's own nets stay under 70 um (FLW 412), so this leaves them.
repair_clock_nets -max_wire_length 100

# ---------------------------------------------------------------------
# Clock buffers out of the sensor's keep-out
# ---------------------------------------------------------------------

# Cells may stand between 4 and 10 um of the sensor, but clock buffers
# may not. A tree buffer that the builder put there, beside the sensor
# interface's registers, moves straight out to the ring's edge, and the
# legalization after repair keeps it there.
proc clock_driver {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set dbu [$block getDbUnitsPerMicron]
set sensor_box [[$block findInst u_sensor] getBBox]
set ring 10.5
set ring_lx [expr {[$sensor_box xMin] - round($ring * $dbu)}]
set ring_ly [expr {[$sensor_box yMin] - round($ring * $dbu)}]
set ring_ux [expr {[$sensor_box xMax] + round($ring * $dbu)}]
set ring_uy [expr {[$sensor_box yMax] + round($ring * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![clock_driver $inst]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $ring_lx || [$box xMin] >= $ring_ux || [$box yMax] <= $ring_ly || [$box yMin] >= $ring_uy} {
        continue
    }
    # Out through the nearest side that lies inside the L
    set steps [list \
        [list [expr {$ring_lx - [$box xMax]}] 0] \
        [list 0 [expr {$ring_ly - [$box yMax]}]]]
    lassign [lindex [lsort -integer -index 0 [lmap step $steps {
        list [expr {abs([lindex $step 0]) + abs([lindex $step 1])}] {*}$step
    }]] 0] length dx dy
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    incr moved
}
utl::info FLW 417 "$moved clock buffers moved out of the sensor's 10 um keep-out"

# ---------------------------------------------------------------------
# Constraints on the built tree
# ---------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers,
# so the constraints are read again once the tree exists. The flow has
# unset SDC_FILE by now, hence TOP_SDC.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------

report_clock_skew -setup
report_clock_skew -hold
report_clock_skew -setup -include_internal_latency
report_clock_latency -include_internal_latency

# The registers' spread alone, without clock gates and partitions
set arrivals [lsort -real [lmap pin $register_pins {get_property $pin arrival_max_rise}]]
set count [llength $arrivals]
utl::info FLW 416 [format "%d registers: arrival %.1f to %.1f ps, 5th to 95th percentile %.1f to %.1f ps" \
    $count [lindex $arrivals 0] [lindex $arrivals end] \
    [lindex $arrivals [expr {$count / 20}]] [lindex $arrivals [expr {$count * 19 / 20}]]]

set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunk_nets "[$net getName] ([[$net getNonDefaultRule] getName])"
    }
}
utl::info FLW 401 "[llength $trunk_nets] clock nets under a non-default rule: [lrange $trunk_nets 0 5]"

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------

# Repair swapped 25 of the tree's buffers to SLVT, which moved the
# registers' mean by 36 ps and left three partitions 35 ps off it, so
# the tree is held as built
foreach inst [$block getInsts] {
    if {[regexp {(^|/)(clkbuf|clktrunk|clkline|clkdelay|clkport|clkpart|clktap)} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# The clock gates' copies take their enables and scan enables after the
# placement's own repair: on top clock tree 7 those nets were unbuffered
# (scan enable at 2,062 ps of slew at the farthest copy, enables at up
# to 885 ps), and the first setup miss after the tree was a copy's
# enable at -687 ps. Slew, load and fanout are therefore repaired first.
repair_design_helper
estimate_parasitics -placement

# With the 5% derate on some 850 ps of clock latency, most of it past
# the point where two taps' paths part, the ray and node inputs (held
# from the registers' mean arrival) keep hold misses that repair does
# not close, so this pass bounds the hold buffers at a fifth of the
# cells (a tenth left 1,330 hold misses on top clock tree 7). Reaching
# the bound ends the repair with RSZ-0060, which is reported and passed.
#
# Buffer removal stays off: on top clock tree 7 it took out the buffer
# that split node_data[225] between three partitions, leaving a 128 fF
# net with 2,142 ps of slew and the worst setup path (-364.6 ps).
#
# Gate cloning stays off here: on top clock tree 4 it cloned clock gates
# (clone_1_u_ray_intake/u_load_gate/u_icg and others) with their CLK pin
# left unconnected, and the 162 registers under the clones had no clock.
if {[catch {repair_timing_helper -max_passes 40 -max_iterations 200 -max_buffer_percent 20 \
                -skip_gate_cloning -skip_buffer_removal} message]} {
    utl::warn FLW 409 "repair after the tree stopped: $message"
}
# The hold buffers crowd the channels beside the node register copies:
# on top placement 27 the tree's repair added 7,499 of them, and 27 cells
# found no site within the default reach of 27 um (DPL-0036). A failed
# legalization is therefore repeated with the reach that the placement
# stage's DETAIL_PLACEMENT_ARGS give, which this stage does not receive.
if {[catch {detailed_placement} message]} {
    utl::warn FLW 491 "legalization after the tree failed ($message), repeated with a reach of 2000 um by 400 um"
    detailed_placement -max_displacement {2000 400}
}
check_placement -verbose

estimate_parasitics -placement
report_partition_clocks $part_clock_pins $part_arrival slow
report_partition_clocks $part_clock_pins $part_arrival_fast fast

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
