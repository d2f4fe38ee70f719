# =====================================================================
# clock_taps.tcl
# Clock sinks grouped onto local tap buffers
# =====================================================================

# Sourced by flow/top/cts_setup.tcl with block set there. The tree
# builder then builds one local tree under each tap, and the trunk from
# the port to the taps is built after it by flow/top/clock_trunk.tcl.

# ---------------------------------------------------------------------
# Clock gates by region
# ---------------------------------------------------------------------

# Some gates clock registers spread over much of the die (the node
# response and ray intake gates, up to 400 um), and the tree under one
# gate then spreads over 200 ps. A gate whose registers span more than
# 100 um gets a copy, with the same enables, in each tap square that
# holds at least eight of them; the gate itself moves to the centre of
# its largest square, and the registers of the squares with fewer than
# eight join the nearest of the gate and its copies. Left spread out, the
# tree builder cloned such gates itself and left the clones' clock
# inputs open (top clock trees 3 and 4: 162 registers without a clock).
set dbu      [$block getDbUnitsPerMicron]
set tap_size 80.0
set copies   0

proc centre_of {iterms} {
    set total_x 0
    set total_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr total_x $x
        incr total_y $y
    }
    return [list [expr {$total_x / [llength $iterms]}] [expr {$total_y / [llength $iterms]}]]
}

foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set span [$gated_net getTermBBox]
    if {max([$span dx], [$span dy]) <= 100 * $dbu} {
        continue
    }
    set squares {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        dict lappend squares [expr {int($x / $dbu / $tap_size)}]_[expr {int($y / $dbu / $tap_size)}] $iterm
    }
    set squares [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $squares]
    # Gates (the original first) with their nets and centres
    lassign [centre_of [lindex $squares 1]] x y
    $inst setLocation $x $y
    set gates [list [list $x $y $gated_net]]
    set stragglers {}
    set index 0
    foreach {square iterms} [lrange $squares 2 end] {
        if {[llength $iterms] < 8} {
            lappend stragglers {*}$iterms
            continue
        }
        incr index
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
        set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
        $copy_net setSigType CLOCK
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $copy_net
        }
        lassign [centre_of $iterms] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        lappend gates [list $x $y $copy_net]
        incr copies
    }
    foreach iterm $stragglers {
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        foreach gate $gates {
            lassign $gate gate_x gate_y gate_net
            set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $gate_net
                set best_distance $distance
            }
        }
        if {$best ne $gated_net} {
            $iterm disconnect
            $iterm connect $best
        }
    }
}
utl::info FLW 411 "$copies clock gate copies for registers far from their gate"

# Legal places for the copies, and parasitics for the new netlist
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Sinks by region and kind
# ---------------------------------------------------------------------

# Registers, the sensor and clock gates go to separate taps of 80 um
# squares, and gates of one kind (the same name less its indices) share
# a tap, so that the trunk can give each gate's tap the time that the
# gate and its own tree take ahead of the plain registers.

set tap_sinks {}
set tap_centres {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction==input"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box  [$inst getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set kind register
    if {[$inst isBlock]} {
        set kind macro
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        regsub -all {_copy[0-9]+|[^A-Za-z]+} [$inst getName] {} kind
        set kind gate_[string range $kind 0 23]
    }
    set key [format "%s_%d_%d" $kind [expr {int($x / $tap_size)}] [expr {int($y / $tap_size)}]]
    dict lappend tap_sinks   $key [get_full_name $pin]
    dict lappend tap_centres $key [list $x $y]
}

# ---------------------------------------------------------------------
# Tap buffers
# ---------------------------------------------------------------------

# Each tap buffer stands at its sinks' centre. The builder skips a net
# driven by a cell of its own buffer list (CTS-0105), hence BUFx16f.
# insert_buffer numbers the new net and puts it in the sinks' module,
# so the tap net is found from its first sink, by its database name.
set tap_cell BUFx16f_ASAP7_75t_L
set tap_nets {}
foreach {key pins} $tap_sinks {
    set points [dict get $tap_centres $key]
    set x [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    insert_buffer -buffer_cell $tap_cell -net clk -load_pins $pins \
        -location [list $x $y] -buffer_name clktap_${key}_ -net_name clktap_${key}_
    lappend tap_nets [[[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet] getName]
}
utl::info FLW 410 "[llength $tap_nets] clock taps"

# ---------------------------------------------------------------------
# Nets for the tree builder
# ---------------------------------------------------------------------

# Given a list of nets, the builder builds trees on those alone, so the
# list holds the taps and every clock gate's output
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tap_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
