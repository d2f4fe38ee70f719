# =====================================================================
# resize_setup.tcl
# Placer's buffers removed, alarm branches set and scan reordered before repair
# =====================================================================

# The placer's timing rounds buffer nets before the cells settle, and
# the rest of the placement drags those buffers apart: node_data[285] of
# copy 1 ran north to y = 565 um and back through 14 buffers, 1,815 ps
# to u_part2 (top placement 19). With the rounds kept virtual, the
# placement diverged at an overflow of 0.25 and went back to an earlier
# snapshot (top placement 20). The buffers therefore stay through global
# placement and are removed here, so that repair buffers the settled
# nets.
#
# The rounds name their long-wire buffers wire*, not place*. The 153 of
# them that stayed dragged scan_out[3] from u_part3 up to y = 610 um and
# back (wire30607, -176.1 ps) and node_rsp_data[92] to y = 610 um on its
# way to copy 0 (wire10809, -319.3 ps) on top placement 23. No repair
# runs between global placement and this hook, so both names are the
# rounds' own.
set names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(^|/)(place|wire)\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend names [$inst getName]
    }
}
if {![llength $names]} {
    utl::error FLW 452 "no buffer of the placer's timing rounds found"
}
set before [llength [[ord::get_db_block] getInsts]]
remove_buffers {*}$names
utl::info FLW 453 [format "%d of the placer's %d timing buffers removed" \
    [expr {$before - [llength [[ord::get_db_block] getInsts]]}] [llength $names]]

# Alarm branch registers beside their partitions, then the scan chains
# relinked on the placed cells
source $::env(TOP_FLOW)/alarm_branch.tcl
source $::env(TOP_FLOW)/scan_order.tcl
