# =====================================================================
# report_place.tcl
# Slack, utilization, congestion and picture after placement
# =====================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------

# Setup is worst at the slow corner and hold at the fast one
report_worst_slack -max
report_tns -max
report_worst_slack -min

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew}

# ---------------------------------------------------------------------
# Area
# ---------------------------------------------------------------------

report_design_area

# ---------------------------------------------------------------------
# Congestion estimate
# ---------------------------------------------------------------------

# A trial global route, not kept, gives the overflow that placement leaves
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt

# ---------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
save_image -resolution 0.2 $::env(WORK_HOME)/part_place.png
