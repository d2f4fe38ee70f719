# =====================================================================
# link_flat.tcl
# Top and partition netlists linked as one design
# =====================================================================

# The caller sources target.tcl and sets top_netlist and part_netlist.

need_file $top_netlist "top netlist"
need_file $part_netlist "partition netlist"

# The partition is read last, so that its module replaces any empty
# rte_part that the top's netlist declares.
read_verilog $top_netlist
read_verilog $part_netlist
link_design rte_top

# Every copy must resolve to the netlist, not to a black box
set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == rte_part" *] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
    puts "ERROR [llength $partitions] partition instances in rte_top, not 8"
    exit 2
}
foreach partition $partitions {
    if {[llength [get_cells -quiet $partition/*]] == 0} {
        puts "ERROR $partition is a black box: $part_netlist holds no rte_part"
        exit 2
    }
}
