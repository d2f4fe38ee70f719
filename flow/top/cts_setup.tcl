# =====================================================================
# cts_setup.tcl
# Clock wires, partitions and taps ahead of the tree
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
# partitions' clock pins therefore leave the net here, and the trunk of
# flow/top/clock_trunk.tcl feeds them after the tree.
global part_clock_pins
set block [ord::get_db_block]
set part_clock_pins {}
foreach inst [$block getInsts] {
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

# ---------------------------------------------------------------------
# Local trees
# ---------------------------------------------------------------------

# With the stock tree the registers spread over 780 ps: the clock gates
# sat in the macro tree and the register tree was delayed behind them as
# a whole, and the H-tree's buffers, moved off the partitions, ran from
# the channels to the band along the notch. The builder here builds
# only the local trees under the taps and the clock gates, named in
# CTS_ARGS, and the trunk above the taps is built after it.
source [file join [file dirname [info script]] clock_taps.tcl]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tap_nets " "]]]
