# =====================================================================
# pdn.tcl
# Top power grid, M1 rails to the M9 bump mesh
# =====================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set part_size [expr {[[[ord::get_db] findMaster rte_part] getWidth] / double($dbu)}]
source $::env(TOP_FLOW)/outline.tcl

# ---------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------
# Bump mesh on M9 and M8
# ---------------------------------------------------------------------

# Bumps stand on a 40 um lattice with a VDD site over the sensor, VDD
# and VSS alternating like a chessboard. The M9 pairs repeat every 8 um
# with VDD 2 um west and VSS 2 um east of each bump column, so that two
# straps of the bump's own net run under every 16 um pad. Both layers
# take 2.0 um straps, the largest width that the kit allows on M8 and
# M9, with 2.0 um between the nets.
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set mesh_pitch 8.0
set mesh_width 2.0
set m9_offset [expr {fmod($bump_x0 - 2.0 - $core_lx, $mesh_pitch)}]
set m8_offset [expr {fmod($bump_y0 - 2.0 - $core_ly, $mesh_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {4.0 - $mesh_width}] \
    -pitch $mesh_pitch -offset $m9_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {4.0 - $mesh_width}] \
    -pitch $mesh_pitch -offset $m8_offset

# M8 and M9 cuts 114 nm apart, as the deck's spacing rule needs
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------
# Top's own rows
# ---------------------------------------------------------------------

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at the partition's own pitch of 5.4 um: at 10.8 um, the rails of
# the band along the notch reached their M5 strap through up to 5 um of
# M1 and M2 (an own drop analysis of top clock tree 9 with the bump
# sites as sources: 2.33% on a grid built again on the placed cells,
# 1.87% with M5 at 5.4 um; runs/top-ir-1.rst)
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 3.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6} -cut_pitch 0.078

# M5 rises to M8 where the straps cross. Single cuts on M6 and M7 leave
# the signal tracks between them open in the channels.
add_pdn_connect -grid top -layers {M5 M8} -split_cuts {M6 0.256 M7 0.256} -ongrid {M6 M7}

# ---------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------

# Each partition's supply pins are M6 straps in pairs, VSS and VDD
# 0.096 um apart every 5.4 um. The kit's DRC deck asks 1.0 um between
# M8 shapes that have an edge of 1 um or more (M8.S.8), however narrow,
# so no two M8 straps of opposite nets can lie over a pair. Each 5.4 um
# holds one 1.7 um M8 strap of each net instead, with a 1.0 um gap
# centred on every pair and another midway between the pairs. The M6
# straps lie under the gap, each 0.164 um from the edge of its own
# net's M8 strap on its side, and pdn_partition_joins.tcl bridges that
# gap with short M7 jumpers. Each net has 1.7 um of M8 in every 5.4 um.
set join_gap 1.0

proc strap_centres {inst net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set base [[$inst getBBox] yMin]
    set centres {}
    foreach geometry [[$inst findITerm $net] getGeometries] {
        lassign $geometry layer box
        if {[$layer getName] ne "M6"} {
            continue
        }
        lappend centres [expr {(([$box yMin] + [$box yMax]) / 2.0 - $base) / $dbu}]
    }
    return [lsort -real -unique $centres]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rte_part"} {
        continue
    }
    set name [$inst getName]
    set power [strap_centres $inst VDD]
    set ground [strap_centres $inst VSS]
    set strap_pitch [expr {[lindex $power 1] - [lindex $power 0]}]
    set join_width [expr {$strap_pitch / 2 - $join_gap}]

    # VDD lies above VSS in each pair in R0 and below it in MX
    set power_first [lindex $power 0]
    set ground_first [lindex $ground 0]
    set side [expr {$power_first > $ground_first ? 1 : -1}]
    set pair_centre [expr {($power_first + $ground_first) / 2}]
    set power_offset [expr {fmod($pair_centre + $side * ($join_gap + $join_width) / 2 + $strap_pitch, $strap_pitch)}]

    # pdngen leaves out every strap of a stripe whose first strap crosses
    # the partition's edge, so the pattern starts at the first whole VDD
    # strap and the VSS strap south of it is drawn with the joins
    if {$power_offset < $join_width / 2} {
        set power_offset [expr {$power_offset + $strap_pitch}]
    }

    define_pdn_grid -name $name -macro -instances $name -voltage_domains CORE -halo {0 0 0 0}
    add_pdn_stripe -grid $name -layer M8 -width $join_width -spacing $join_gap \
        -pitch $strap_pitch -offset $power_offset -starts_with POWER
    add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch 0.114
}

# ---------------------------------------------------------------------
# Sensor
# ---------------------------------------------------------------------

# Two M8 straps of each net cross the sensor's sixteen M5 stripes of
# that net, giving 32 parallel M5-M8 stacks per rail against the 20 that
# hold 1% at its pins. The 4 um halo keeps the rows' grid off it.
define_pdn_grid -name sensor -macro -cells rte_sensor -voltage_domains CORE \
    -halo [list $sensor_halo $sensor_halo $sensor_halo $sensor_halo]
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -spacing 1.4 \
    -pitch 6.0 -offset 1.5 -starts_with POWER
add_pdn_connect -grid sensor -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114
