# =====================================================================
# partition_utilization.tcl
# Utilization of the final partition
# =====================================================================

# From the project's root:
#   openroad -no_init -no_splash -threads 1 -exit scripts/targets/partition_utilization.tcl

source scripts/targets/target.tcl

set part_odb [setting PART_ODB build/part/results/asap7/rte_part/base/6_final.odb]
need_file $part_odb "partition database"
set limit 53.0

read_db $part_odb
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------
# Areas
# ---------------------------------------------------------------------

# The outline was sized as (cell area + SRAM area) / 0.53, so the same
# ratio is measured here. Taps count as cells. Fill and decap cells
# (class CORE SPACER) fill what is left and do not count.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $microns / $microns}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$core_area <= 0 || !$cells} {
    puts "ERROR $part_odb holds no core area or no cell"
    exit 2
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set cell_share [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

set lines {}
lappend lines "Partition utilization of $part_odb"
lappend lines ""
lappend lines [format "Core area                 %10.1f um2" $core_area]
lappend lines [format "Macro area (%d SRAMs)      %10.1f um2" $macros $macro_area]
lappend lines [format "Cell area (%d cells)   %10.1f um2" $cells $cell_area]
lappend lines ""
lappend lines [format "(cells + macros) / core   %10.1f %%" $utilization]
lappend lines [format "cells / (core - macros)   %10.1f %%" $cell_share]
lappend lines ""

# The planned figure is a ceiling: a denser partition than planned
# leaves less room for repair and routing than the floorplan assumed.
set figure [format %.1f $utilization]
set pass [expr {$figure <= $limit}]
lappend lines [verdict partition_utilization_pct $figure $limit $pass]
write_report partition_utilization $lines
exit [expr {!$pass}]
