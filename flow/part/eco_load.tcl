# =====================================================================
# eco_load.tcl
# Libraries and database of a partition ECO session
# =====================================================================

# Sourced by eco.tcl and vt_eco.tcl, which set eco_database to the file
# of RESULTS_DIR that they read

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/$eco_database
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc stop_unless {condition number message} {
    if {![uplevel 1 [list expr $condition]]} {
        utl::error FLW $number $message
    }
}

# The ECO stages time the final tree on extraction, so the inputs keep
# sign-off's hold budget of 0 without the flow's 15 ps allowance for the
# tree's moves (flow/part/rte_part.sdc). Read the parasitics again after.
proc read_eco_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(PART_SDC)
    set_propagated_clock [all_clocks]
    set inputs [lmap port [all_inputs -no_clocks] {
        if {[string match scan_* [get_name $port]]} continue
        set port
    }]
    set_input_delay {*}[at_mean_arrival clk] -min 0 $inputs
}
