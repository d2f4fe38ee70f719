# =====================================================================
# scan_replace.tcl
# Plain flops swapped for ASAP7 scan flops
# =====================================================================

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# ---------------------------------------------------------------------
# Swap DFFHQNx* for SDFHx*
# ---------------------------------------------------------------------

# Both masters have only QN with the same polarity, so D, CLK and QN keep
# their nets. SDFH has two more pins than DFFHQN, which odb refuses to
# swap, so each flop is built again under its own name. Until the chains
# are stitched, SI is held on the flop's own QN, which needs no tie net
# with thousands of loads and meets hold by the clock-to-output delay.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach inst $flops {
    set name [$inst getName]
    regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
    if {$scan_master eq "NULL"} {
        utl::error FLW 911 "no scan master for $name"
    }

    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm CLK] connect $clock
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan_hold"]
    }
    [$scan_flop findITerm QN] connect $output
    [$scan_flop findITerm SI] connect $output
    [$scan_flop findITerm SE] connect $scan_enable
}

# ---------------------------------------------------------------------
# Every remaining flop must be a scan flop
# ---------------------------------------------------------------------

set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
if {[llength $plain]} {
    utl::error FLW 913 "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}

utl::info FLW 914 "replaced [llength $flops] flops by SDFH scan flops"
