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
