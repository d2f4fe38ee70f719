# =====================================================================
# write_handoff.tcl
# Hand-off netlist or constraints of one mode
# =====================================================================

# Run by the flow's 'run' target of either level. With HANDOFF_MODE
# empty it writes the netlist, else the SDC of that mode as sign-off
# reads it. The SDC's helper refuses to replace a delay that has a
# reference pin, so each mode needs a session of its own.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_stage $::env(HANDOFF_SOURCE)
set design $::env(DESIGN_NAME)
set folder $::env(HANDOFF_DIR)
read_db $::env(RESULTS_DIR)/$source_stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# ---------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------

set mode $::env(HANDOFF_MODE)
if {$mode eq ""} {
    set netlist $folder/$design.v
    write_verilog -remove_cells [find_physical_only_masters] $netlist
    utl::info FLW 961 "wrote $netlist from $source_stage"
    exit
}

# ---------------------------------------------------------------------
# Constraints of one mode
# ---------------------------------------------------------------------

set clocked [regexp {^[456]_} $source_stage]
if {$clocked} {
    set ::clock_tree_built 1
}

# The reference pins of the port budgets come from the clock arrival,
# so the parasitics are read before the constraints
if {$source_stage eq "6_final"} {
    set spef $::env(RESULTS_DIR)/6_final.spef
    if {![file exists $spef]} {
        utl::error FLW 962 "no extracted parasitics $spef"
    }
    read_spef $spef
} else {
    estimate_parasitics -placement
}

set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(HANDOFF_SDC)
# The partition's functional mode also reads its cut of the chain inputs
if {$mode eq "func" && [info exists ::env(HANDOFF_FUNC_SDC)]} {
    read_sdc $::env(HANDOFF_FUNC_SDC)
}
if {$clocked} {
    set_propagated_clock [all_clocks]
}

set constraints $folder/${design}_$mode.sdc
write_sdc -no_timestamp $constraints
utl::info FLW 963 "wrote $constraints for mode $mode from $source_stage"
