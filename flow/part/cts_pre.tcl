# =====================================================================
# cts_pre.tcl
# SRAM clock pins held out of the tree
# =====================================================================

# The tree builder gives macros a tree of their own, which clocks them
# well before the registers that they talk to. Their clock pins leave
# the clock net here and join the register tree after it is built.
global sram_clock_pins

set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        utl::error FLW 931 "macro [$inst getName] has no clock connection"
    }
    lappend sram_clock_pins [list $clock_pin [[$clock_pin getNet] getName]]
    $clock_pin disconnect
}
utl::info FLW 932 "[llength $sram_clock_pins] SRAM clock pins held out of the tree"

# Clock wires on M5, whose resistance is a third of the platform's estimate
set_wire_rc -clock -layer M5
