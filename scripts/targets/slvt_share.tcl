# =====================================================================
# slvt_share.tcl
# SLVT cells at the partition and at the top
# =====================================================================

# From the project's root:
#   openroad -no_init -no_splash -threads 1 -exit scripts/targets/slvt_share.tcl

source scripts/targets/target.tcl

set part_odb [setting PART_ODB build/part/results/asap7/rte_part/base/6_final.odb]
set top_odb [setting TOP_ODB build/top/results/asap7/rte_top/base/6_final.odb]
need_file $part_odb "partition database"
need_file $top_odb "top database"
set limit 32.0

# ---------------------------------------------------------------------
# Count by level
# ---------------------------------------------------------------------

# The limit is on cells. Only logic cells count: taps, fill and decap
# cells, the partitions, the SRAMs and the sensor do not. Each level
# counts its own cells, so the top leaves out those inside partitions.
set lines {}
set pass 1
set verdicts {}
foreach {level odb} [list part $part_odb top $top_odb] {
    set database [odb::dbDatabase_create]
    odb::read_db $database $odb
    set block [[$database getChip] getBlock]
    set microns [$block getDbUnitsPerMicron]
    set cells 0
    set slvt_cells 0
    set area 0.0
    set slvt_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
            continue
        }
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
        incr cells
        set area [expr {$area + $cell_area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt_cells
            set slvt_area [expr {$slvt_area + $cell_area}]
        }
    }
    if {!$cells} {
        puts "ERROR $odb holds no logic cell"
        exit 2
    }
    set share [format %.1f [expr {100.0 * $slvt_cells / $cells}]]
    lappend lines "$level: $odb"
    lappend lines [format "  SLVT cells %7d of %7d  %5.1f %%" $slvt_cells $cells $share]
    lappend lines [format "  SLVT area  %7.0f of %7.0f um2  %5.1f %%" $slvt_area $area [expr {100.0 * $slvt_area / $area}]]
    lappend lines ""
    set level_pass [expr {$share <= $limit}]
    set pass [expr {$pass && $level_pass}]
    lappend verdicts [list slvt_share_${level}_pct $share $limit $level_pass]
    odb::dbDatabase_destroy $database
}

foreach entry $verdicts {
    lappend lines [verdict {*}$entry]
}
write_report slvt_share $lines
exit [expr {!$pass}]
