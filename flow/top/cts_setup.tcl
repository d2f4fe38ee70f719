# =====================================================================
# cts_setup.tcl
# Clock wire parasitics for the tree builder
# =====================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree's
# wires run on M5 at 19, which would make the tree needlessly deep.
set_wire_rc -clock -layer M5

# A partition view written before the partition's own tree gives its
# clock pin the load of one unbuffered net (2.4 pF), which no tree can
# drive in time: a trial gave 5.9 to 14.4 ns of latency. The tree is
# therefore built only on views from the partition's tree.
foreach pin [get_lib_pins rte_part/clk] {
    set load [get_property $pin capacitance]
    if {$load > 50.0} {
        utl::error FLW 402 "rte_part/clk loads the tree with $load fF: write the partition's views from its clock tree or a later stage"
    }
}

# ---------------------------------------------------------------------
# Partition clock pins held out of the tree
# ---------------------------------------------------------------------

# Left on the clock net, the eight partitions and the clock gates formed
# the builder's macro tree, and balancing it against the register tree
# inserted 3,662 delay buffers, for 5.9 to 14.4 ns of latency. The
# partitions' clock pins therefore leave the net here, and
# flow/top/cts_repair.tcl hangs each on the register tree where the
# arrival is the registers' mean less the partition's insertion delay.
global part_clock_pins
set part_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "rte_part"} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        utl::error FLW 403 "partition [$inst getName] has no clock connection"
    }
    lappend part_clock_pins $clock_pin
    $clock_pin disconnect
}
utl::info FLW 404 "[llength $part_clock_pins] partition clock pins held out of the tree"
