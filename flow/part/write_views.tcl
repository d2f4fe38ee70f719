# =====================================================================
# write_views.tcl
# Partition timing view of one corner and abstract
# =====================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_stage $::env(VIEW_SOURCE)
read_db $::env(RESULTS_DIR)/$source_stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# ---------------------------------------------------------------------
# Constraints without a driver on the clock port
# ---------------------------------------------------------------------

set clocked [expr {[regexp {^[456]_} $source_stage]}]
set ::env(PART_VIEW) 1
if {$clocked} {
    set ::clock_tree_built 1
}
read_sdc $::env(PART_SDC)

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------

set spef $::env(RESULTS_DIR)/6_final.spef
if {$source_stage eq "6_final"} {
    if {![file exists $spef]} {
        utl::error FLW 941 "no extracted parasitics $spef"
    }
    read_spef $spef
} else {
    estimate_parasitics -placement
}

if {$clocked} {
    set_propagated_clock [all_clocks]
}

# write_timing_model counts a source latency into the model
set_clock_latency -source 0 [all_clocks]

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------

write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_NAME).lib
if {$::env(VIEW_NAME) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
utl::info FLW 942 "wrote the $::env(VIEW_NAME) view from $source_stage"
