# =====================================================================
# final_timing.tcl
# Final slack with the extraction read for each corner
# =====================================================================

# The stock report reads the SPEF once for every corner. Reading it for
# each corner on its own gives the fast corner's hold as sign-off sees
# it. ASAP7 has one extraction rule set, so both corners read one file.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
