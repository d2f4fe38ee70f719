# =====================================================================
# outline.tcl
# L-shaped outline derived from the partition size
# =====================================================================

# Sourced with part_size set (um). Run by tclsh with the partition LEF,
# it prints the die or core polygon for config.mk.

if {![info exists part_size]} {
    set lef [open [lindex $argv 0]]
    regexp {MACRO rte_part.*?SIZE\s+([0-9.]+)\s+BY} [read $lef] -> part_size
    close $lef
}

# ---------------------------------------------------------------------
# Array of partitions
# ---------------------------------------------------------------------

set west_strip  12.0
set south_strip 20.0
set channel     12.0
set part_pitch  [expr {$part_size + $channel}]

# ---------------------------------------------------------------------
# Inside corner and die
# ---------------------------------------------------------------------

set sensor_width   18.0
set sensor_height  12.0
set sensor_halo    4.0
set sensor_keepout 10.0

# The sensor and its halo stand clear of the mouths of channels V2 and
# H2 by one channel width of open routing, so that the node bus turns
# there on every layer. The corner sits on a 0.2592 x 0.324 um grid, so
# that the die (corner / 0.6) lands on 0.432 um in x and on whole row
# pairs in y.
set corner_open 12.0
set corner_x [expr {$west_strip + 2 * $part_pitch + $corner_open + $sensor_halo + $sensor_width}]
set corner_y [expr {$south_strip + 2 * $part_pitch + $corner_open + $sensor_halo + $sensor_height}]
set corner_x [expr {ceil($corner_x / 0.2592) * 0.2592}]
set corner_y [expr {ceil($corner_y / 0.324) * 0.324}]

# The node cache takes 40% of the width and the height
set die_width  [expr {$corner_x / 0.6}]
set die_height [expr {$corner_y / 0.6}]

set die_polygon [list \
    0 0 \
    $die_width 0 \
    $die_width $corner_y \
    $corner_x $corner_y \
    $corner_x $die_height \
    0 $die_height]

# Core inset by four rows all round, notch faces included
set core_margin 1.08
set core_polygon [list \
    $core_margin $core_margin \
    [expr {$die_width - $core_margin}] $core_margin \
    [expr {$die_width - $core_margin}] [expr {$corner_y - $core_margin}] \
    [expr {$corner_x - $core_margin}] [expr {$corner_y - $core_margin}] \
    [expr {$corner_x - $core_margin}] [expr {$die_height - $core_margin}] \
    $core_margin [expr {$die_height - $core_margin}]]

# Sensor flush with the inside corner
set sensor_x [expr {$corner_x - $sensor_width}]
set sensor_y [expr {$corner_y - $sensor_height}]

# Bump lattice with a site over the sensor's centre
set bump_pitch 40.0
set bump_x0 [expr {fmod($sensor_x + $sensor_width / 2, $bump_pitch)}]
set bump_y0 [expr {fmod($sensor_y + $sensor_height / 2, $bump_pitch)}]

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
    set polygon [expr {[lindex $argv 1] eq "core" ? $core_polygon : $die_polygon}]
    set rounded {}
    foreach value $polygon {
        lappend rounded [format %.3f $value]
    }
    puts [join $rounded]
}
