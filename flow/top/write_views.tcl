# =====================================================================
# write_views.tcl
# Hand-off timing view of the top for one corner, and its abstract
# =====================================================================

# Run by the flow's 'run' target with one corner loaded, so that the
# fast view does not take the slow corner's delays.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::env(TOP_VIEW) 1
read_sdc $::env(TOP_SDC)

set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
    utl::error FLW 951 "no extracted parasitics $spef"
}
read_spef $spef
set_propagated_clock [all_clocks]
# write_timing_model counts a source latency into the model
set_clock_latency -source 0 [all_clocks]

set view $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_NAME).lib
write_timing_model $view
utl::info FLW 952 "wrote $view"

if {$::env(VIEW_NAME) eq "slow"} {
    set lef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).lef
    write_abstract_lef -bloat_occupied_layers $lef
    utl::info FLW 953 "wrote $lef"
}
