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
