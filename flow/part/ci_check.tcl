# =====================================================================
# ci_check.tcl
# CI gate on the partition after global placement
# =====================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures {}

# ---------------------------------------------------------------------
# Committed constraints, every warning an error
# ---------------------------------------------------------------------

# The stage databases carry the SDC as OpenSTA wrote it back, in which a
# pattern that matched nothing has already vanished, so the committed file
# is read here afresh.
utl::teeStringBegin
read_sdc $::env(PART_SDC)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
    if {[regexp {^\[(WARNING|ERROR) STA-} $line]} {
        lappend failures "sdc: $line"
    }
}

# ---------------------------------------------------------------------
# Unconstrained endpoints, clocks and loops
# ---------------------------------------------------------------------

estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock \
    -loops -generated_clocks -no_input_delay -no_output_delay
set setup_messages [string trim [utl::teeStringEnd]]
if {$setup_messages ne ""} {
    lappend failures "check_setup: [lindex [split $setup_messages "\n"] 0]"
}

# ---------------------------------------------------------------------
# Macros legal and fixed
# ---------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
        lappend failures "macro $name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $macro || [$other getName] < $name} {
            continue
        }
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] &&
            [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}

# ---------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------

# Global placement leaves the cells off the rows, so they are legalized in
# this session only before the placement and grid checks.
if {[catch {detailed_placement} message]} {
    lappend failures "detailed_placement: $message"
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# ---------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}

foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        lappend failures "check_power_grid $net_name: $message"
    }
}

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------

write_db $::env(CI_ODB)

foreach failure [lrange $failures 0 49] {
    puts "CI FAIL $failure"
}
if {[llength $failures]} {
    utl::error FLW 921 "[llength $failures] CI check(s) failed"
}
puts "CI PASS rte_part through global placement"
