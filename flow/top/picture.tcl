# =====================================================================
# picture.tcl
# Placement picture of the top, cells coloured by unit
# =====================================================================

# openroad -exit -no_init flow/top/picture.tcl, then
# convert build/top/rte_top_place.svg build/top/rte_top_place.png.
# The GUI's save_image writes no file in a headless session, so the
# picture is drawn as SVG.

set results build/top/results/asap7/rte_top/base
if {[info exists ::env(TOP_RESULTS)]} {
    set results $::env(TOP_RESULTS)
}
read_db $results/3_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale 1.2
set height [expr {[$die yMax] / double($dbu) * $scale}]

proc x_of {value} {
    upvar #0 dbu dbu scale scale
    return [format %.1f [expr {$value / double($dbu) * $scale}]]
}

proc y_of {value} {
    upvar #0 dbu dbu scale scale height height
    return [format %.1f [expr {$height - $value / double($dbu) * $scale}]]
}

set colours {
    u_ray_intake  #d62728
    u_node_fetch  #1f77b4
    u_node_bcast  #17becf
    u_level_sched #2ca02c
    u_leaf_arb    #9467bd
    u_leaf_port   #e377c2
    u_sensor_if   #ff7f0e
    u_cfg_regs    #8c564b
}

set picture build/top/rte_top_place.svg
if {[info exists ::env(TOP_PICTURE)]} {
    set picture $::env(TOP_PICTURE)
}
set svg [open $picture w]
puts $svg "<svg xmlns='http://www.w3.org/2000/svg' width='[x_of [$die xMax]]' height='[format %.1f $height]'>"
puts $svg "<rect width='100%' height='100%' fill='white'/>"

# Outline
set vertices [[$block getDieAreaPolygon] getPoints]
set path {}
for {set index 0} {$index < [$vertices size]} {incr index} {
    set point [$vertices get $index]
    lappend path "[x_of [$point x]],[y_of [$point y]]"
}
puts $svg "<polygon points='[join $path { }]' fill='#f4f4f4' stroke='black' stroke-width='1.5'/>"

# Blockages
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $svg "<rect x='[x_of [$box xMin]]' y='[y_of [$box yMax]]' width='[x_of [$box getDX]]' height='[x_of [$box getDY]]' fill='#ffdddd'/>"
}

# Cells, then macros on top
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set unit other
    regexp {^(u_[a-z_]+)[./]} [$inst getName] -> unit
    set colour #999999
    if {[dict exists $colours $unit]} {
        set colour [dict get $colours $unit]
    }
    set box [$inst getBBox]
    puts $svg "<rect x='[x_of [$box xMin]]' y='[y_of [$box yMax]]' width='[x_of [$box getDX]]' height='[x_of [$box getDY]]' fill='$colour'/>"
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set fill [expr {[[$inst getMaster] getName] eq "rte_sensor" ? "#ffbb00" : "#c8d8f0"}]
    puts $svg "<rect x='[x_of [$box xMin]]' y='[y_of [$box yMax]]' width='[x_of [$box getDX]]' height='[x_of [$box getDY]]' fill='$fill' fill-opacity='0.85' stroke='#203050'/>"
    if {[[$inst getMaster] getName] eq "rte_part"} {
        set middle_x [x_of [expr {([$box xMin] + [$box xMax]) / 2}]]
        set middle_y [y_of [expr {([$box yMin] + [$box yMax]) / 2}]]
        puts $svg "<text x='$middle_x' y='$middle_y' font-size='14' text-anchor='middle' font-family='DejaVu Sans'>[$inst getName] [$inst getOrient]</text>"
    }
}

# Key
set key_y 20
dict for {unit colour} $colours {
    puts $svg "<rect x='[expr {[x_of [$die xMax]] - 150}]' y='$key_y' width='10' height='10' fill='$colour'/>"
    puts $svg "<text x='[expr {[x_of [$die xMax]] - 135}]' y='[expr {$key_y + 10}]' font-size='12' font-family='DejaVu Sans'>$unit</text>"
    incr key_y 16
}

puts $svg "</svg>"
close $svg
